# ============================================================================
# tap_spread.tcl  H-tree arrival at the four partition clock pins
# ============================================================================

set check "tap_spread $::env(CORNER) $::env(MODE)"
source [file join [file dirname [info script]] flat_load.tcl]

# The limit binds at SS. The fast corner is reported beside it.
set limit  15.0
set judged [expr {$corner eq "SS"}]

set_propagated_clock [all_clocks]
if {!$tree_built} {
  fail "clock tree not built ($tree_note), so the tap spread cannot be judged"
}

# ----------------------------------------------------------------------------
# Arrival behind each partition clock pin
# ----------------------------------------------------------------------------

# A hierarchical pin has no arrival of its own, so the tap is read at the
# earliest cell input behind it. The wire from the pin to that cell is the
# same in every copy, mirrored ones included, so the spread is unchanged.
puts [format "%-9s  %5s  %12s  %s" partition loads "arrival (ps)" "first cell input"]
set taps [dict create]
foreach partition $partitions {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $partition/clk] -filter "direction == input"]
  set first ""
  set arrival 1e9
  foreach load $loads {
    set time [get_property $load arrival_max_rise]
    if {[known $time] && $time < $arrival} {
      set first   [get_full_name $load]
      set arrival $time
    }
  }
  if {$first eq ""} {
    fail "no clock arrival behind $partition/clk"
    continue
  }
  puts [format "%-9s  %5d  %12.1f  %s" $partition [llength $loads] $arrival $first]
  dict set taps $partition $arrival
}

# ----------------------------------------------------------------------------
# Spread
# ----------------------------------------------------------------------------

if {[dict size $taps] == [llength $partitions]} {
  set order  [lsort -real -stride 2 -index 1 $taps]
  set early  [lindex $order 0]
  set late   [lindex $order end-1]
  set spread [expr {[dict get $taps $late] - [dict get $taps $early]}]
  puts [format "RESULT tap spread %.1f ps, limit %.0f ps%s" $spread $limit [expr {$judged ? "" : " at SS only"}]]
  if {$judged && $spread > $limit} {
    fail [format "tap spread %.1f ps exceeds %.0f ps, earliest %s, latest %s" $spread $limit $early $late]
  }
}

finish $check
