# ============================================================================
# eco.tcl  Timing and slew ECO on the routed top
# ============================================================================
#
# One round on the final database of the top, with the extracted parasitics
# of the flow for every net that it keeps:
#
#   1. the functional SDC with its port budgets shifted to the stricter of
#      two references at each side, the top's own mean clock arrival and the
#      whole filter's (eco_reference.tcl), so that the repair sees the port
#      paths as the flat design times them;
#   2. slew and capacitance repair below the limits, setup repair without
#      the delay cells, hold repair with them;
#   3. legalisation with every unchanged cell locked, so that only new and
#      resized cells move;
#   4. the wires of every net whose pins changed or moved destroyed, an
#      incremental global route and a detailed route of the whole design,
#      antenna repair as in the flow, fill and supply connection.
#
# The result is 6_1_fill.odb of the flow variant eco, from which the flow's
# own final report and GDS steps write 6_final.*.

source $::env(PROJECT_ROOT)/flow/common/load.tcl

set eco_results $::env(ECO_RESULTS)
set eco_reports $::env(ECO_REPORTS)
file mkdir $eco_results $eco_reports

load_stage $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)

# ----------------------------------------------------------------------------
# Reference of the port budgets
# ----------------------------------------------------------------------------

# The functional SDC and the common file that it sources, as lines
proc ::sdc_lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      lappend lines {*}[sdc_lines [file join [file dirname $path] $name]]
    } else {
      lappend lines $line
    }
  }
  return $lines
}

# The budgets keep their reference register and move by a shift for each
# direction and side: an input's delay grows by its shift and an output's
# shrinks by it. shifts is a dict of {input max} {input min} {output max}
# {output min} in ps.
proc ::write_eco_sdc {path shifts} {
  set lines {}
  set budgets 0
  foreach line [sdc_lines $::env(FUNC_SDC)] {
    if {[regexp {^(\s*set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+)(-?[0-9.]+)(\s.*)$} \
           $line -> head direction side value tail]} {
      set shift [dict get $shifts [list $direction $side]]
      set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
      lappend lines [format "%s%.1f%s" $head $value $tail]
      incr budgets
      continue
    }
    if {[regexp {\$outside} $line] && ![regexp {^\s*set outside \[at_mean_arrival clk\]\s*$} $line]} {
      utl::error FLW 970 "Budget line not understood: $line"
    }
    lappend lines $line
  }
  if {$budgets == 0} {
    utl::error FLW 971 "No port budget found in $::env(FUNC_SDC)."
  }
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
  return $budgets
}

# Early and late arrival at the reference register of each scope and corner,
# as eco_reference.tcl measured them: {scope corner} {early late}
set reference [dict create]
set channel [open $::env(ECO_REFERENCE)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^REFERENCE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> scope corner early late mean pin]} {
    dict set reference [list $scope $corner] [list $early $late]
    utl::info FLW 972 [format "Reference %s %s: %s, early %.1f ps, late %.1f ps, mean %.1f ps." \
      $scope $corner $pin $early $late $mean]
  }
}
close $channel
foreach key {{flat SS} {flat FF} {top SS} {top FF}} {
  if {![dict exists $reference $key]} {
    utl::error FLW 979 "No reference for $key in $::env(ECO_REFERENCE)."
  }
}
proc ::arrival {reference scope corner side} {
  return [lindex [dict get $reference [list $scope $corner]] [expr {$side eq "late" ? 1 : 0}]]
}

# Late or early arrival of a rising clock at a pin, at each corner of the
# session: {corner ps}
proc ::corner_arrivals {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {[dict exists $found $corner]} {
        set time [tcl::mathfunc::$side $time [dict get $found $corner]]
      }
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# A later reference launches inputs later and captures outputs later. Each
# side takes the scope that is stricter for it: the later launch for input
# setup (late arrival at SS), the earlier launch for input hold (early
# arrival at FF), the earlier capture for output setup (early arrival at SS)
# and the later capture for output hold (late arrival at FF). The SDC keeps
# the reference register that this session, with both corners loaded,
# chooses; it is not the one that each corner alone chooses, so each shift
# is the stricter reference less this register's arrival at that corner.
# Parasitics: the extracted ones for every net that the ECO keeps, and
# placement estimates for the nets that it makes or changes. The estimate
# comes first, so that the extracted values replace it wherever they exist.
# The SPEF is read after each SDC, whose loads it would otherwise miss, and
# the SDC is read once with parasitics so that its reference register is
# chosen on them.
proc ::read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS)/6_final.spef
  }
}
proc ::read_eco_sdc {path shifts} {
  set budgets [write_eco_sdc $path $shifts]
  read_sdc $path
  set_propagated_clock [all_clocks]
  read_parasitics
  lassign [at_mean_arrival clk] - - - pin
  return [list $budgets $pin]
}

set ::clock_tree_built 1
set eco_sdc $eco_reports/eco.func.sdc
set zero [dict create {input max} 0 {input min} 0 {output max} 0 {output min} 0]
remove_fillers
write_eco_sdc $eco_sdc $zero
read_sdc $eco_sdc
estimate_parasitics -placement
read_parasitics
lassign [read_eco_sdc $eco_sdc $zero] - session_pin
sta::worst_slack_cmd max
set session_late  [corner_arrivals $session_pin max]
set session_early [corner_arrivals $session_pin min]
foreach corner {slow fast} {
  if {![dict exists $session_late $corner] || ![dict exists $session_early $corner]} {
    utl::error FLW 983 "No $corner clock arrival at the reference register [get_full_name $session_pin]."
  }
}
utl::info FLW 984 [format "Reference of this session: %s, slow %.1f / %.1f ps, fast %.1f / %.1f ps (early / late)." \
  [get_full_name $session_pin] [dict get $session_early slow] [dict get $session_late slow] \
  [dict get $session_early fast] [dict get $session_late fast]]

proc ::shift {corner side pick} {
  upvar #0 reference reference session_early session_early session_late session_late
  set session [dict get [expr {$side eq "late" ? $session_late : $session_early}] \
    [expr {$corner eq "SS" ? "slow" : "fast"}]]
  set top  [arrival $reference top $corner $side]
  set flat [arrival $reference flat $corner $side]
  return [format %.1f [expr {[tcl::mathfunc::$pick $top $flat] - $session}]]
}
set shifts [dict create \
  {input max}  [shift SS late max] \
  {input min}  [shift FF early min] \
  {output max} [shift SS early min] \
  {output min} [shift FF late max]]
lassign [read_eco_sdc $eco_sdc $shifts] budgets pin
if {[get_full_name $pin] ne [get_full_name $session_pin]} {
  utl::error FLW 985 "The SDC chose another reference register, [get_full_name $pin], on a second reading."
}
utl::info FLW 973 "Port budgets of $budgets SDC lines shifted to the stricter reference: $shifts"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc ::eco_report {label} {
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    puts [format "ECO %-8s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps  violations %5d" $label $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] \
      [sta::endpoint_violation_count $side]]
  }
  set slew [sta::max_slew_violation_count]
  set cap  [sta::max_capacitance_violation_count]
  puts [format "ECO %-8s slew violators %d, capacitance violators %d" $label $slew $cap]
}

# Connectivity, master and placement of every cell but fill
proc ::cell_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set signature [list [$master getName] [$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend signature [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set snapshot [$inst getName] $signature
  }
  return $snapshot
}

eco_report before
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The clock tree stays as routed: the cells on clock nets, the registers
# among them, are neither resized nor moved.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend clock_cells $inst
      }
    }
  }
}
utl::info FLW 981 "[llength $clock_cells] cells on clock nets held."

set before [cell_snapshot $block]

# Extracted slew came out above the estimate on long nets (run R9: 0.326 ns
# against 0.32 ns at FF on a 115-load net of the egress skid registers).
# repair_design decides on its own wire estimate, which stays under the
# limit on such a net and leaves it, so a net whose extracted slew comes
# within 10% of the limit at any pin and that has 16 loads or more is split
# first: its loads, in order of position, go in equal groups of at most 32,
# each behind a buffer at the group's centre. repair_design then takes the
# rest, 10% below the limits.
# A name with brackets as an exact pattern
proc ::exact {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc ::slew_nets {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [exact $name]]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [dict keys $nets]
}

proc ::split_net {block net_name group_size buffer_cell} {
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count  [llength $loads]
  set groups [expr {int(ceil(double($count) / $group_size))}]
  if {$groups < 2} {
    return 0
  }
  # Loads sorted along the net's longer side, then cut into equal groups
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $loads]
  set size [expr {int(ceil(double($count) / $groups))}]
  set dbu  [$block getDbUnitsPerMicron]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins [exact [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    set location [list [expr {double($sum_x) / [llength $members] / $dbu}] [expr {double($sum_y) / [llength $members] / $dbu}]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [exact $net_name]] -load_pins $pins -location $location \
      -buffer_name eco_split -net_name eco_split
  }
  return $groups
}

set split 0
foreach net_name [slew_nets 288] {
  set loads [llength [get_pins -quiet -of_objects [get_nets [exact $net_name]] -filter "direction == input"]]
  if {$loads >= 16} {
    set groups [split_net $block $net_name 32 BUFx12f_ASAP7_75t_L]
    utl::info FLW 986 "Net $net_name: $loads loads split behind $groups buffers."
    incr split
  }
}
eco_report split

# The global placer pulled some input port buffers towards their loads, so
# that the port's own weak driver charges the long wire (run R10:
# fill_req_ready's buffer 72 um from its pin, 46 ps on the port net, and the
# last flat setup miss on its cone). An input whose worst setup slack is
# under the ECO's margin and whose only load is a buffer more than 10 um
# from its pin has that buffer moved to the pin, for legalisation below.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set port [get_ports -quiet [exact [$bterm getName]]]
  if {$port eq ""} {
    set port [get_ports -quiet [$bterm getName]]
  }
  if {$port eq ""} {
    utl::warn FLW 988 "Port [$bterm getName] not found by the timer; its buffer stays."
    continue
  }
  set slack [expr {min([get_property $port slack_max_rise], [get_property $port slack_max_fall])}]
  if {![string is double -strict $slack] || $slack >= $::env(ECO_SETUP_MARGIN)} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance <= 10} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $pin_x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $pin_y))}]
  $inst setLocation $x $y
  utl::info FLW 987 [format "Port %s (slack %.1f ps): buffer %s moved %.1f um to its pin." \
    [$bterm getName] $slack [$inst getName] $distance]
  incr moved
}
eco_report ports

repair_design -slew_margin 10 -cap_margin 10 -verbose
eco_report design

# Setup is repaired by threshold swaps and sizing only. The resizer's
# buffering moves follow the design's global routes, which a routed
# database holds only as guides, and stopped there (RSZ-0074, and a crash
# in the estimate after buffer removal).
#
# A size-up on the database read from disk crashed in the global router's
# net callback (GlobalRouter::addDirtyNet), which has no routes to mark
# until an incremental route is open, so the repairs of this round run
# inside one. The round closes it before it routes the whole design.
global_route -start_incremental
set delay_cells [get_lib_cells */HB*_ASAP7_75t_*]
set_dont_use $delay_cells
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup" -skip_pin_swap -verbose
unset_dont_use $delay_cells
eco_report setup

# Hold repair only adds buffers on data pins, and the registers that drive
# them must be free for that (RSZ-3009), so the hold is released here. A
# clock net that changed all the same stops the stage below.
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -verbose
global_route -end_incremental
eco_report hold

# ----------------------------------------------------------------------------
# Legalisation and global routing of the changed cells
# ----------------------------------------------------------------------------

# Cells that were neither added nor resized are locked while the detailed
# placer legalises the rest. A new, resized or moved cell then has all its
# nets routed again, a cell whose pins only changed nets those nets, and a
# removed cell the nets it had. Returns the counts and the touched nets.
proc ::place_and_route {block before label} {
  if {$label ne "round1"} {
    global_route -start_incremental
  }
  set edited [cell_snapshot $block]
  set locked {}
  dict for {name signature} $edited {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $signature 0 2]} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  utl::info FLW 974 "$label: [llength $locked] cells that were neither added nor resized locked for legalisation."
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set after [cell_snapshot $block]
  set new 0
  set changed 0
  set removed 0
  set nets [dict create]
  dict for {name signature} $after {
    if {![dict exists $before $name]} {
      incr new
      foreach net_name [lrange $signature 3 end] {
        dict set nets $net_name 1
      }
      continue
    }
    set old [dict get $before $name]
    if {$old eq $signature} {
      continue
    }
    incr changed
    if {[lrange $old 0 2] ne [lrange $signature 0 2]} {
      foreach net_name [concat [lrange $old 3 end] [lrange $signature 3 end]] {
        dict set nets $net_name 1
      }
      continue
    }
    foreach old_net [lrange $old 3 end] new_net [lrange $signature 3 end] {
      if {$old_net ne $new_net} {
        dict set nets $old_net 1
        dict set nets $new_net 1
      }
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name]} {
      incr removed
      foreach net_name [lrange $signature 3 end] {
        dict set nets $net_name 1
      }
    }
  }

  set touched {}
  foreach net_name [dict keys $nets] {
    if {$net_name eq ""} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      utl::error FLW 982 "The ECO touched the clock net $net_name."
    }
    lappend touched $net
  }

  # The touched nets lose their wires, so that the detailed router makes
  # them anew.
  set destroyed 0
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }

  # The first round routes the whole design globally, as the flow does, so
  # that every net has guides: an incremental route opened on a database
  # read from disk gave none to the 49 nets that the repair had made (run
  # R10, first attempt). The second round has that route to build on, and
  # its incremental route is open from before its legalisation.
  if {$label eq "round1"} {
    pin_access
    global_route -congestion_iterations 30 -congestion_report_file $::eco_reports/congestion_eco.rpt -verbose
  } else {
    global_route -end_incremental -congestion_report_file $::eco_reports/congestion_eco_$label.rpt
  }
  utl::info FLW 975 "$label: $new new, $changed changed and $removed removed cells; [llength $touched] nets routed again, $destroyed of them had wires."
  return [list $new $changed $removed $touched]
}

source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/tdf_top/global_route.tcl
lassign [place_and_route $block $before round1] new changed removed touched

# Global-route estimates for the nets that the ECO made, and the extracted
# parasitics again for the rest. Hold left under zero or setup left under
# the margin is repaired once more, on the same rules.
estimate_parasitics -global_routing
read_parasitics
eco_report round1
set scene_fast [sta::find_scene fast]
set scene_slow [sta::find_scene slow]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_scene $scene_fast min]]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene_slow max]]
if {$hold_wns < 0 || $setup_wns < $::env(ECO_SETUP_MARGIN)} {
  set before [cell_snapshot $block]
  if {$setup_wns < $::env(ECO_SETUP_MARGIN)} {
    foreach inst $clock_cells {
      $inst setDoNotTouch 1
    }
    set_dont_use $delay_cells
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup" -skip_pin_swap -verbose
    unset_dont_use $delay_cells
    foreach inst $clock_cells {
      $inst setDoNotTouch 0
    }
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -verbose
  lassign [place_and_route $block $before round2] new2 changed2 removed2 touched2
  incr new $new2
  incr changed $changed2
  incr removed $removed2
  lappend touched {*}$touched2
  eco_report round2
}
if {$new + $changed + $removed == 0} {
  utl::warn FLW 976 "The ECO changed no cell."
}

global_connect
write_db $eco_results/6_0_eco_placed.odb
eco_report placed
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# ECO_STOP=placed ends the session here, to judge the repair before routing.
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "placed"} {
  utl::info FLW 980 "Stopped before detailed routing (ECO_STOP=placed)."
  exit
}

set route_args [list -output_drc $eco_reports/eco_route_drc.rpt -output_maze $eco_results/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $eco_reports/eco_antennas.log
write_db $eco_results/6_0_eco_routed.odb
if {![design_is_routed -verbose]} {
  utl::error FLW 977 "The ECO left unrouted nets."
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $eco_results/6_1_fill.odb
file copy -force $::env(RESULTS)/6_1_fill.sdc $eco_results/6_1_fill.sdc
utl::info FLW 978 "Wrote the ECO database $eco_results/6_1_fill.odb."
