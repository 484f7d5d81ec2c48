# ============================================================================
# pin_access.tcl  Spine-edge pins deepened for the detailed router
# ============================================================================

# A pin only one wire wide against the outline can only be reached by a via
# whose enclosure would stick out of the die, and the detailed router stops
# on it (DRT-0255). Each spine-edge pin therefore reaches three tracks into
# the outline, so that a via lands inside it. The pin keeps its edge and
# layer, and its centre stays on a track of its layer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set depth [dict create M4 [expr {round(0.120 * $dbu)}] M6 [expr {round(0.160 * $dbu)}]]

# An M6 pin spans whole M5 tracks, so a via pad on its outermost track would
# hang half outside and leave a shape that is not a rectangle (Rect Only,
# M6.AUX.3). Each M6 pin is therefore widened by half a pad on both sides.
set overhang [expr {round(0.032 * $dbu)}]

set deepened 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    set box   [lindex $boxes 0]
    set layer [$box getTechLayer]
    if {[llength $boxes] != 1 || [$box yMin] != 0 || ![dict exists $depth [$layer getName]]} {
      continue
    }

    set left   [$box xMin]
    set right  [$box xMax]
    if {[$layer getName] eq "M6"} {
      set left  [expr {$left - $overhang}]
      set right [expr {$right + $overhang}]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $left 0 $right [dict get $depth [$layer getName]]
    $bpin setPlacementStatus $status
    incr deepened
  }
}
utl::info FLW 805 "$deepened spine-edge pins deepened to 0.120 um on M4 and 0.160 um on M6, M6 pins widened by 0.032 um a side."
