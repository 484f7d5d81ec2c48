# ============================================================================
# check_place_fault.tcl  Faulty copies for the placement check
# ============================================================================

set folder $::env(SELFTEST)

proc open_placed {} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $::env(RESULTS)/3_place.odb
  return $database
}

proc move {inst dx dy} {
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}

# ----------------------------------------------------------------------------
# Standard cells and supply grid
# ----------------------------------------------------------------------------

set database [open_placed]
set block    [[$database getChip] getBlock]
set tech     [$database getTech]

set cells {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]] && [$inst findITerm VDD] ne "NULL"} {
    lappend cells $inst
    if {[llength $cells] == 2} {
      break
    }
  }
}
lassign $cells floating unplaced

[$floating findITerm VDD] disconnect
puts "cut the VDD pin of [$floating getName]"

$unplaced setPlacementStatus NONE
puts "unplaced [$unplaced getName]"

# A short VSS piece on M5 halfway between two straps, touching no via
set wire  [lindex [[$block findNet VSS] getSWires] 0]
set m5    [$tech findLayer M5]
set strap {}
foreach box [$wire getWires] {
  if {![$box isVia] && [$box getTechLayer] eq $m5} {
    set strap $box
    break
  }
}
set x [expr {([$strap xMin] + [$strap xMax]) / 2 + round(2.7 * [$block getDbUnitsPerMicron])}]
set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
odb::dbSBox_create $wire $m5 [expr {$x - 60}] $y [expr {$x + 60}] [expr {$y + 1000}] STRIPE
puts "added a floating VSS shape on M5 at ($x, $y)"

file mkdir $folder/cells
odb::write_db $database $folder/cells/3_place.odb

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set database [open_placed]
set block    [[$database getChip] getBlock]
set tech     [$database getTech]

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
lassign $macros loose stacked tag_array

# Half an M4 pitch puts every signal pin of the tag array between two tracks.
set m4_pitch [[$tech findLayer M4] getPitch]
move $tag_array 0 [expr {$m4_pitch / 2}]
puts "moved [$tag_array getName] up by half an M4 pitch"

# The upper bank moves down by whole M4 pitches, about half its height, so
# its pins stay on tracks and only the overlap is wrong.
set half_bank [expr {[[$stacked getMaster] getHeight] / 2 / $m4_pitch * $m4_pitch}]
move $stacked 0 [expr {-$half_bank}]
puts "moved [$stacked getName] down onto [$loose getName]"

$loose setPlacementStatus PLACED
puts "released [$loose getName] to PLACED"

file mkdir $folder/macros
odb::write_db $database $folder/macros/3_place.odb
