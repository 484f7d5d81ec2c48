# ============================================================================
# macros.tcl  Tag array and data banks against the side edges
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

set tag_array  {}
set data_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend tag_array $inst }
    fakeram_256x64  { lappend data_banks $inst }
  }
}
if {[llength $tag_array] != 1 || [llength $data_banks] != 2} {
  utl::error FLW 811 "Expected one fakeram_256x128 and two fakeram_256x64, found [llength $tag_array] and [llength $data_banks]."
}
set data_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $data_banks]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------

# The columns are centred in height. Their bottom lies on a multiple of the
# M4 pitch, so the SRAM pins land on M4 tracks.
set tag_height    [expr {double([[[lindex $tag_array 0] getMaster] getHeight]) / $dbu}]
set m4_pitch      0.048
set column_bottom [expr {floor(($height - $tag_height) / 2 / $m4_pitch + 1e-6) * $m4_pitch}]

# Tag array flush with the west edge, pins facing east
set tag_name [[lindex $tag_array 0] getName]
place_macro -macro_name $tag_name -location [list 0 $column_bottom] -orientation MY -exact

# Data banks stacked flush with the east edge, pins facing west. The upper
# bank's lowest pin lies 0.048 um above its edge, and a via on it came too
# close to the lower bank's M4 blockage, so the banks stand two M4 pitches
# apart.
set bank_height [expr {double([[[lindex $data_banks 0] getMaster] getHeight]) / $dbu}]
set bank_width  [expr {double([[[lindex $data_banks 0] getMaster] getWidth]) / $dbu}]
set bank_gap    [expr {2 * $m4_pitch}]
set bank_y      $column_bottom
foreach bank $data_banks {
  place_macro -macro_name [$bank getName] -location [list [expr {$width - $bank_width}] $bank_y] -orientation R0 -exact
  set bank_y [expr {$bank_y + $bank_height + $bank_gap}]
}

foreach inst [concat $tag_array $data_banks] {
  $inst setPlacementStatus LOCKED
}
