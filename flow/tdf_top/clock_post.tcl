# ============================================================================
# clock_post.tcl  SRAM clocks, latency and leaf slew after the tree
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stray sinks
# ----------------------------------------------------------------------------

# A sink moved here adds wire to the leaf it joins, whose driver is sized or
# split for slew before the balance below.
set stray_limit [to_dbu 40.0]
set moved [reattach_strays [$block findNet clk_spine_gates] $stray_limit]
incr moved [reattach_strays [$block findNet clk_spine_free] $stray_limit]
foreach gate [tree_sinks [$block findNet clk_spine_gates]] {
  incr moved [reattach_strays [[[$gate getInst] findITerm GCLK] getNet] $stray_limit]
}
utl::info FLW 959 "$moved clock sinks moved to a nearer leaf of their tree."

# ----------------------------------------------------------------------------
# SRAM clock pins on the free tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own at its clock pins, fed from the net that
# feeds the nearest leaf buffer of the free tree, so that it sits at the
# leaf level. The free tree is never gated, and its latency is balanced with
# the gated branches below.
set leaf_drivers {}
foreach iterm [tree_sinks [$block findNet clk_spine_free]] {
  set driver [net_driver [$iterm getNet]]
  if {$driver ni $leaf_drivers} {
    lappend leaf_drivers $driver
  }
}

set memory_pins [dict create]
foreach entry $::clock_memories {
  lassign $entry inst_name pin_name
  dict lappend memory_pins $inst_name $pin_name
}

set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {inst_name pin_names} $memory_pins {
  set memory [$block findInst $inst_name]
  set pins   [lmap pin_name $pin_names {$memory findITerm $pin_name}]
  set box    [[lindex $pins 0] getBBox]
  set pin_x  [$box xCenter]
  set pin_y  [$box yCenter]

  set nearest  NULL
  set distance 0
  foreach driver $leaf_drivers {
    lassign [$driver getAvgXY] found x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "NULL" || $d < $distance} {
      set nearest  $driver
      set distance $d
    }
  }
  set feed [[[$nearest getInst] findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_[regsub -all {\W} $inst_name _]]
  set net    [odb::dbNet_create $block clk_sram_[regsub -all {\W} $inst_name _]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr {$pin_x + [to_dbu 1.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 951 [format "%s clock from %s, %.1f um from the leaf buffer." $inst_name \
    [$feed getName] [to_um $distance]]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Latencies are compared underated at the slow corner, as the view states
# its latency. The SDC sets the derates again before repair.
unset_timing_derate

# Leaves are repaired for slew before the balance, since that shifts their
# latency, and again after the last chains. The routed leaf slew came out up
# to 40% above the placement estimate, so the estimate is held to 42 ps for
# the limit of 60 ps at the slow corner.
set slew_limit  42.0
set leaf_radius [to_dbu 30.0]
repair_leaves $slew_limit $leaf_radius

set taps              [partition_taps]
set partition_latency [partition_latency $::env(SLOW_LIB_FILES)]
set partition_mean    [expr {([lindex $partition_latency 0] + [lindex $partition_latency 1]) / 2}]
set tolerance         4.0

# One cell ahead of the free head, which needs the most delay of all groups,
# measures what a cell adds in place.
lassign [measure $taps -placement] groups means tap_arrival
set spine_latest [tcl::mathfunc::max {*}[dict values $means]]
set before [dict get $means free]
insert_delay [lindex [dict get $groups free] 0] 1 clkdelay_spine clk_delay_spine
lassign [measure $taps -placement] groups means tap_arrival
set unit [expr {[dict get $means free] - $before}]
utl::info FLW 954 [format "One %s adds %.1f ps." $::delay_cell $unit]

# The partition taps are delayed in equal chains ahead of both channel
# drivers until the partition registers come no earlier than the latest
# spine group.
for {set pass 0} {$pass < 3} {incr pass} {
  set partition [expr {$tap_arrival + $partition_mean}]
  set count [expr {round(($spine_latest - $partition) / $unit)}]
  if {$spine_latest - $partition <= $tolerance || $count == 0} break
  foreach side {north south} {
    insert_delay [[$block findInst clkbuf_htree_$side] findITerm A] $count \
      clkbuf_htree_${side}_delay clk_trunk_$side
  }
  lassign [measure $taps -placement] groups means tap_arrival
}
set partition [expr {$tap_arrival + $partition_mean}]
set target    [expr {max($spine_latest, $partition)}]
utl::info FLW 955 [format "Taps at %.1f ps, partition registers at %.1f ps, spine target %.1f ps." \
  $tap_arrival $partition $target]

# Every group is delayed to the target at its entry pin, then trimmed once.
# A group that overshoots is left as it is, so the target does not creep.
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {name group} $groups {
    set deficit [expr {$target - [dict get $means $name]}]
    set count   [expr {round($deficit / $unit)}]
    if {$deficit > $tolerance && $count > 0} {
      insert_delay [lindex $group 0] $count clkdelay_spine clk_delay_spine
    }
  }
  lassign [measure $taps -placement] groups means tap_arrival
}

set spread [list [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
utl::info FLW 956 [format "Spine groups %.1f to %.1f ps, partition registers %.1f to %.1f ps, %d delay cells." \
  {*}$spread [expr {$tap_arrival + [lindex $partition_latency 0]}] \
  [expr {$tap_arrival + [lindex $partition_latency 1]}] $::delay_count]

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of all registers, which in
# flat timing is mostly that of the partition registers. These came about
# 20 ps after the view's midrange, because the view states its latency from
# a sharp edge at the partition pin and most of its registers lie in the
# upper half of its range. Registers on port paths are therefore placed that
# much after the partition midrange, by a chain ahead of the clock pins of
# the port registers of each leaf net that falls short.
set port_allowance 20.0
set port_target    [expr {max($target, $partition + $port_allowance)}]
set port_nets      [port_registers]
set chains         0
dict for {net_name pins} $port_nets {
  set deficit [expr {$port_target - [mean_arrival $pins]}]
  set count   [expr {round($deficit / $unit)}]
  if {$deficit > $tolerance && $count > 0} {
    insert_delay $pins $count clkdelay_port clk_delay_port
    incr chains
  }
}

# ----------------------------------------------------------------------------
# Leaf slew
# ----------------------------------------------------------------------------

set over [repair_leaves $slew_limit $leaf_radius]
foreach net $over {
  utl::warn FLW 961 [format "Leaf net %s still has %.1f ps of slew at its registers." \
    [$net getName] [worst_load_slew $net]]
}

# Port registers as sized
set arrivals {}
dict for {net_name pins} [port_registers] {
  foreach pin $pins {
    lappend arrivals [get_property [get_pins [pin_name $pin]] arrival_max_rise]
  }
}
utl::info FLW 960 [format "%d port registers at %.1f to %.1f ps (mean %.1f) for a target of %.1f ps, %d chains added." \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $port_target $chains]

source $::env(PROJECT_ROOT)/flow/common/clock_repair.tcl
