# ============================================================================
# check_floorplan_fault.tcl  Faulty copies for the floorplan check
# ============================================================================

set folder $::env(SELFTEST)
file mkdir $folder

foreach stage {2_floorplan 3_place} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $::env(RESULTS)/$stage.odb
  set block [[$database getChip] getBlock]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set location [$inst getLocation]
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      $inst setLocation {*}$location
      $inst setPlacementStatus LOCKED
    }
  }

  # One scan flip-flop of the placed copy loses its scan input.
  if {$stage eq "3_place"} {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        [$inst findITerm SI] disconnect
        puts "cut the scan input of [$inst getName]"
        break
      }
    }
  }
  # One reserved M6 band of the placed copy moves up by one M6 pitch.
  if {$stage eq "3_place"} {
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] == 0 && [$box xMax] == [[$block getDieArea] xMax]} {
        lassign [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] layer left bottom right top
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $layer $left [expr {$bottom + 64}] $right [expr {$top + 64}]
        puts "moved the M6 band at $bottom up by one pitch"
        break
      }
    }
  }
  odb::write_db $database $folder/$stage.odb
}
