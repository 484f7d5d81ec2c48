# ============================================================================
# pins.tcl  Top-level pin placement on the spine ends
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]

proc bus_bits {bus} {
  set bits {}
  foreach port [get_ports ${bus}\[*\]] {
    regexp {\[(\d+)\]$} [get_name $port] all index
    lappend bits $index
  }
  return [lmap bit [lsort -integer $bits] { format "%s\[%d\]" $bus $bit }]
}

proc nearest_track {layer_name y} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] offset count pitch
  return [expr {$offset + round(double($y - $offset) / $pitch) * $pitch}]
}

# Pins go in pairs, one on M4 and one on M6, a pair every few tracks from the
# north end of the span down. Buses keep their bit order.
proc place_edge_pins {names edge span_bottom span_top} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
  set pair_pitch [to_dbu 0.192]
  set pairs [expr {([llength $names] + 1) / 2}]
  set step [expr {(($span_top - $span_bottom) / $pairs / $pair_pitch) * $pair_pitch}]
  if {$step < $pair_pitch} {
    utl::error FLW 921 "[llength $names] pins do not fit on the $edge edge."
  }
  set y [expr {($span_top + $span_bottom + ($pairs - 1) * $step) / 2}]
  set index 0
  foreach name $names {
    set layer_name [expr {$index % 2 == 0 ? "M4" : "M6"}]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pin_y [nearest_track $layer_name $y]
    place_pin -pin_name $name -layer $layer_name -location [list [to_um $x] [to_um $pin_y]] \
      -pin_size [list 0.240 [to_um [$layer getWidth]]] -force_to_die_boundary
    if {$index % 2 == 1} {
      set y [expr {$y - $step}]
    }
    incr index
  }
}

# ----------------------------------------------------------------------------
# Spine span on the west and east edges
# ----------------------------------------------------------------------------

lassign [spine_span] spine_bottom spine_top

# Pins stay a little inside the spine so that no port wire has to run along
# the die edge past a partition corner.
set pin_keepout [to_dbu 1.08]

# ----------------------------------------------------------------------------
# Clock at the middle of the north edge
# ----------------------------------------------------------------------------

set clock_x [expr {[$die xMax] / 2}]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
lassign [$grid getGridPatternX 0] offset count pitch
set clock_x [expr {$offset + (($clock_x - $offset) / $pitch) * $pitch}]
place_pin -pin_name clk -layer M7 -location [list [to_um $clock_x] [to_um [$die yMax]]] \
  -pin_size {0.032 0.256} -force_to_die_boundary

# ----------------------------------------------------------------------------
# Scan ports by partition side
# ----------------------------------------------------------------------------

# A partition's chain ends take the die edge nearer to its scan pins, so
# that no scan wire crosses the die (run R2c lost 90 ps in flat timing on
# scan_in[17], which ran from the west edge to u_slice3). The spine's own
# chains start at the west edge and end at the east edge.
proc partition_side {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "tdf_slice"} continue
    set die_centre [expr {[[[ord::get_db_block] getDieArea] xCenter]}]
    lassign [$iterm getAvgXY] found x y
    return [expr {$x < $die_centre ? "west" : "east"}]
  }
  return ""
}

set scan_ports [dict create west {} east {}]
foreach name [concat [bus_bits scan_in] [bus_bits scan_out]] {
  set side [partition_side $name]
  if {$side eq ""} {
    set side [expr {[string match scan_in* $name] ? "west" : "east"}]
  }
  dict lappend scan_ports $side $name
}

# ----------------------------------------------------------------------------
# West edge: ingress, reset and scan ports
# ----------------------------------------------------------------------------

set west_pins [concat rst_n scan_en [dict get $scan_ports west] ingress_valid ingress_ready \
  [bus_bits ingress_header]]
place_edge_pins $west_pins west [expr {$spine_bottom + $pin_keepout}] [expr {$spine_top - $pin_keepout}]

# ----------------------------------------------------------------------------
# East edge: egress, reject, fill and scan ports
# ----------------------------------------------------------------------------

set east_pins [concat egress_valid egress_ready [bus_bits egress_header] [bus_bits egress_reject] \
  fill_req_valid fill_req_ready [bus_bits fill_req_data] \
  fill_rsp_valid [bus_bits fill_rsp_tag] fill_rsp_error [bus_bits fill_rsp_data] \
  [dict get $scan_ports east]]
place_edge_pins $east_pins east [expr {$spine_bottom + $pin_keepout}] [expr {$spine_top - $pin_keepout}]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  $bterm getName
}]
if {[llength $unplaced] > 0} {
  utl::error FLW 922 "Ports without a pin: [join $unplaced { }]"
}
