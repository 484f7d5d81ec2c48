# ============================================================================
# eco1.tcl  Functional ECO 1 on the released top
# ============================================================================
#
# Release 1.1 refuses a CTX_WRITE whose stream context is valid, readable and
# locked or running (reason 13). The gates of the change are added to the
# final database of the top's eco variant, next to the logic that they join:
#
#   stage 3   the refusal, from the forwarded context word and error flag,
#             ORed into reason bits 0 and 2 (13 = 0b1101);
#   stage 4   the effective write, stage4_write without a refused write,
#             in place of stage4_write at the SRAM write, the injection
#             clear, the stage-1 read and the forwarding; the drain wait
#             and the dispatch keep stage4_write;
#   tracker   reason bit 3, stage4_write with reason bit 0, loaded into each
#             entry's reason register at allocation.
#
# Nets and cells are found from the registers' names and the netlist's
# structure, and every find is checked. Only the new cells are legalised,
# into free sites, with every other cell locked, and only the nets whose
# pins changed are routed again.

source $::env(PROJECT_ROOT)/flow/common/load.tcl

set eco_results $::env(ECO1_RESULTS)
set eco_reports $::env(ECO1_REPORTS)
file mkdir $eco_results $eco_reports

load_stage $::env(ECO1_START)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Registers and clock gates by their RTL names, without the escapes and the
# mapping suffix that synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$.*$} $name "" name
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 990 "Register $name not found."
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 991 "[$inst getName]/$pin is not connected."
  }
  return [$iterm getNet]
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Whether a net's combinational fan-out reaches a given register
proc reaches {net target} {
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $target} {
        return 1
      }
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      set out [output_net $inst]
      if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
        dict set seen [$out getName] 1
        lappend queue $out
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set added   {}
set touched [dict create]

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

# A cell eco1_cell_NAME drives the net eco1_NAME.
proc add_cell {master_name name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 992 "Cell $master_name not found."
  }
  set inst [odb::dbInst_create $::block $master [string map {eco1_ eco1_cell_} $name]]
  dict for {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 993 "$master_name has no pin $pin."
    }
    $iterm connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# ----------------------------------------------------------------------------
# Stage 4: effective write
# ----------------------------------------------------------------------------

set write_reg   [register u_context.stage4_write]
set reason0_reg [register u_context.stage4_reason\[0\]]
set drain_reg   [register u_context.drain_ok]
set write_n     [pin_net $write_reg QN]
set reason0_n   [pin_net $reason0_reg QN]

# The write flag in true polarity, from the inverter on the register
set write_net NULL
foreach iterm [$write_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    set write_net [output_net $inst]
    set write_inverter $inst
    break
  }
}
if {$write_net eq "NULL"} {
  utl::error FLW 994 "No inverter on u_context.stage4_write."
}

set effective   [add_net eco1_write_effective]
set effective_n [add_net eco1_write_effective_n]
add_cell AND2x2_ASAP7_75t_R  eco1_write_effective   [dict create A $write_net B $reason0_n Y $effective]
add_cell NAND2x1_ASAP7_75t_R eco1_write_effective_n [dict create A $write_net B $reason0_n Y $effective_n]

# Every load of the write flag but the drain wait and the scan chain takes
# the effective write. The dispatch waits through drain_ok, so the loads
# whose fan-out reaches drain_ok keep stage4_write.
set kept  0
set moved 0
foreach {net replacement} [list $write_n $effective_n $write_net $effective] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $inst in $added || $inst eq $write_inverter || $pin in {SI SE}} {
      continue
    }
    set out [output_net $inst]
    if {[[$inst getMaster] isSequential] || $out eq "NULL"} {
      utl::error FLW 995 "Unexpected load [$inst getName]/$pin on [$net getName]."
    }
    if {[reaches $out $drain_reg]} {
      incr kept
      continue
    }
    reconnect $iterm $replacement
    utl::info FLW 996 "[$inst getName]/$pin ([[$inst getMaster] getName]) moved to [$replacement getName]."
    incr moved
  }
}
utl::info FLW 997 "Write flag: $moved loads take the effective write, $kept keep stage4_write."
if {$moved < 2 || $kept < 1} {
  utl::error FLW 998 "Write flag loads not as expected: $moved moved, $kept kept."
}

# ----------------------------------------------------------------------------
# Stage 3: refusal
# ----------------------------------------------------------------------------

# The forward select of stage 3, as the existing word mux uses it: the gate
# on stage3_word[k] takes the inverted select and a gate on stage4_context[k]
# that takes the select itself.
proc forward_select {bit} {
  set word_n    [pin_net [register u_context.stage3_word\[$bit\]] QN]
  set context_n [pin_net [register u_context.stage4_context\[$bit\]] QN]
  foreach iterm [$word_n getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || [[$gate getMaster] isSequential]} {
      continue
    }
    foreach input [input_iterms $gate] {
      set inner [driver_inst [$input getNet]]
      if {$inner eq "NULL" || [[$inner getMaster] isSequential]} {
        continue
      }
      set inner_inputs [lmap i [input_iterms $inner] {$i getNet}]
      if {[llength $inner_inputs] != 2 || $context_n ni $inner_inputs} {
        continue
      }
      set select [lindex [lsearch -inline -all -not -exact $inner_inputs $context_n] 0]
      set others [lmap i [input_iterms $gate] {$i getNet}]
      set others [lsearch -inline -all -not -exact $others $word_n]
      set others [lsearch -inline -all -not -exact $others [$input getNet]]
      if {[llength $others] == 1} {
        return [list $select [lindex $others 0]]
      }
    }
  }
  utl::error FLW 999 "Forward select of stage3_word\[$bit\] not found."
}

lassign [forward_select 1] select select_n
lassign [forward_select 2] select_2 select_n_2
if {$select ne $select_2 || $select_n ne $select_n_2} {
  utl::error FLW 1000 "Bits 1 and 2 of the stage-3 word mux use different selects."
}
utl::info FLW 1001 "Forward select [$select getName], inverted [$select_n getName]."

# The copy of a register output that a gate on the forward select, or its
# inverse, reads.
# inject_arm[1] sits at the injection decode, so the forwarding reads it
# through buffers, and a tap on the register itself would load a long wire.
proc forwarded_copy {net select select_n} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set candidate [lindex $nets $i]
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]} {
        continue
      }
      set inputs [lmap input [input_iterms $inst] {$input getNet}]
      if {$select in $inputs || $select_n in $inputs} {
        return $candidate
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
  utl::error FLW 1002 "No copy of [$net getName] is read on the forward select."
}

# The forwarded word bits and error flag, inverted
set stage3_n {}
foreach {name word context} {
  word0 u_context.stage3_word\[0\] u_context.stage4_context\[0\]
  word1 u_context.stage3_word\[1\] u_context.stage4_context\[1\]
  word2 u_context.stage3_word\[2\] u_context.stage4_context\[2\]
  error u_context.stage3_uncorrectable u_context.inject_arm\[1\]
} {
  set net [add_net eco1_${name}_n]
  add_cell AO22x1_ASAP7_75t_R eco1_${name}_n [dict create \
    A1 [forwarded_copy [pin_net [register $context] QN] $select $select_n] A2 $select \
    B1 [pin_net [register $word] QN] B2 $select_n Y $net]
  dict set stage3_n $name $net
}

# Refused: CTX_WRITE, valid, lock state 1 or 2, no uncorrectable error
set locked_n [add_net eco1_locked_n]
set partial  [add_net eco1_refused_partial]
set refused  [add_net eco1_refused]
add_cell XNOR2x1_ASAP7_75t_R eco1_locked_n [dict create \
  A [dict get $stage3_n word1] B [dict get $stage3_n word2] Y $locked_n]
add_cell NOR3x1_ASAP7_75t_R eco1_refused_partial [dict create \
  A [pin_net [register u_context.stage3_class\[1\]] QN] B [dict get $stage3_n word0] C $locked_n Y $partial]
add_cell AND2x2_ASAP7_75t_R eco1_refused [dict create A $partial B [dict get $stage3_n error] Y $refused]

# Reason 13 into bits 0 and 2; bit 1 of a CTX_WRITE's reason is already 0
foreach bit {0 2} {
  set reg  [register u_context.stage4_reason\[$bit\]]
  set d    [$reg findITerm D]
  set old  [$d getNet]
  set code [add_net eco1_reason$bit]
  add_cell OR2x2_ASAP7_75t_R eco1_reason$bit [dict create A [$d getNet] B $refused Y $code]
  reconnect $d $code
}

# ----------------------------------------------------------------------------
# Tracker: reason bit 3
# ----------------------------------------------------------------------------

set bit3 [add_net eco1_reason3]
add_cell NOR2x2_ASAP7_75t_R eco1_reason3 [dict create A $write_n B $reason0_n Y $bit3]

# Each entry loads bit 3 at allocation. The release's next state of the
# entry's reason bit 3 is 0 whenever the entry is allocated, because the
# allocated reason never reached 8, so an OR with allocation and bit 3
# gives the new next state. The allocation is the enable of the entry's
# stream clock gate.
# The gate sits on the register's own late input, so it is an SLVT cell
# placed at the register (run E1a: -6.2 ps with an RVT gate at the centre of
# its pins).
set entry_gates {}
set entry_registers {}
for {set entry 0} {$entry < 64} {incr entry} {
  set reg      [register u_tracker.g_entry\[$entry\].reason_q\[3\]]
  set allocate [pin_net [register u_tracker.g_entry\[$entry\].u_stream_gate.u_icg] ENA]
  set d        [$reg findITerm D]
  set old      [$d getNet]
  set next [add_net eco1_entry${entry}_reason3]
  lappend entry_gates [add_cell AO21x1_ASAP7_75t_SL eco1_entry${entry}_reason3 \
    [dict create A1 $allocate A2 $bit3 B $old Y $next]]
  lappend entry_registers $reg
  reconnect $d $next
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the centre of the pins that it connects to,
# placed ones only, so that the cells nearest the existing logic go first.
proc pin_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$owner getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_at_centre {inst} {
  set centre [pin_centre $inst]
  if {$centre eq {}} {
    return 0
  }
  $inst setLocation {*}$centre
  $inst setPlacementStatus PLACED
  return 1
}

set pending $added
for {set pass 0} {$pass < 4 && [llength $pending] > 0} {incr pass} {
  set unplaced {}
  foreach inst $pending {
    if {![place_at_centre $inst]} {
      lappend unplaced $inst
    }
  }
  set pending $unplaced
}
if {[llength $pending] > 0} {
  utl::error FLW 1003 "[llength $pending] new cells could not be placed."
}
foreach gate $entry_gates reg $entry_registers {
  $gate setLocation {*}[$reg getLocation]
}

# Bit 3 reaches the 64 entries through one buffer for each group of eight
# gates, at the group's centre.
set entry_gates [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $entry_gates]
set group 0
foreach {g0 g1 g2 g3 g4 g5 g6 g7} $entry_gates {
  set branch [add_net eco1_reason3_$group]
  set buffer [add_cell BUFx4_ASAP7_75t_R eco1_reason3_$group [dict create A $bit3 Y $branch]]
  foreach gate [list $g0 $g1 $g2 $g3 $g4 $g5 $g6 $g7] {
    if {$gate ne ""} {
      reconnect [$gate findITerm A2] $branch
    }
  }
  place_at_centre $buffer
  incr group
}
place_at_centre [$block findInst eco1_cell_reason3]
utl::info FLW 1004 "[llength $added] cells added, $group of them buffers of reason bit 3."

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 1005 "[llength $locked] existing cells locked for legalisation."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  utl::info FLW 1006 [format "%-28s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
global_connect

# ----------------------------------------------------------------------------
# Timing before routing
# ----------------------------------------------------------------------------

# The functional SDC with its derates, which the flow's written SDC lacks
# (run E1a: the new paths passed here by 69 ps and failed sign-off by 6 ps).
# Placement estimates serve the new and changed nets and the release's
# extracted parasitics the rest. The SPEF follows each reading of the SDC,
# whose loads it would otherwise miss, and the SDC is read again on the
# parasitics, so that its reference register is chosen on them.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO1_SPEF)
  }
}
set func_sdc $::env(PROJECT_ROOT)/constraints/tdf_top.func.sdc
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_parasitics
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_parasitics

proc eco_report {label} {
  foreach {corner side} {slow max fast min} {
    set scene [sta::find_scene $corner]
    puts [format "ECO1 %-8s %-4s %-5s WNS %8.1f ps  TNS %10.1f ps" $label $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  puts [format "ECO1 %-8s slew violators %d, capacitance violators %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc new_paths {} {
  foreach inst $::added {
    lappend pins [get_pins [$inst getName]/Y]
  }
  report_checks -path_delay max -through $pins -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -through $pins -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -through $pins -digits 1
  report_checks -path_delay min -through $pins -digits 1
}

eco_report placed
new_paths
write_db $eco_results/6_0_eco1_placed.odb

if {[info exists ::env(ECO1_STOP)] && $::env(ECO1_STOP) eq "placed"} {
  utl::info FLW 1007 "Stopped before routing (ECO1_STOP=placed)."
  exit
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The changed nets lose their wires, and a whole global route gives every
# net guides, as in the eco variant (an incremental route opened on a
# database read from disk gave new nets none).
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      utl::error FLW 1008 "The ECO touched the clock net $name."
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 1009 "[dict size $touched] nets touched, $destroyed wires destroyed."

source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/tdf_top/global_route.tcl
pin_access
global_route -congestion_iterations 30 -congestion_report_file $eco_reports/congestion_eco1.rpt -verbose

set route_args [list -output_drc $eco_reports/eco1_route_drc.rpt -output_maze $eco_results/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $eco_reports/eco1_antennas.log
write_db $eco_results/6_0_eco1_routed.odb
if {![design_is_routed -verbose]} {
  utl::error FLW 1010 "The ECO left unrouted nets."
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $eco_results/6_1_fill.odb
file copy -force $::env(ECO1_SDC) $eco_results/6_1_fill.sdc
utl::info FLW 1011 "Wrote the ECO 1 database $eco_results/6_1_fill.odb."
