# ============================================================================
# outline.tcl  Partition outline from the synthesized area
# ============================================================================

# The height is fixed at 314 rows (84.78 um), so that the core, one row less
# at the north and south edges, holds the 84 um tag array and the two 42 um
# data banks at full height. The width gives 52% utilization of cells and
# SRAMs over the outline, in steps of 0.432 um so that the east edge lies on
# both the site grid and the M5 tracks. SLICE_WIDTH, once set, freezes the
# outline.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set height      84.78
set utilization 0.52
set step        0.432
if {[info exists ::env(SLICE_WIDTH)] && $::env(SLICE_WIDTH) ne ""} {
  set width $::env(SLICE_WIDTH)
} else {
  set width [expr {round($area / ($utilization * $height) / $step) * $step}]
}
set width [format %.3f $width]

# The outer row at the north and south edges stays empty, because rails on
# the outline lose their vias.
set ::env(DIE_AREA)  "0 0 $width $height"
set ::env(CORE_AREA) "0 0.27 $width [expr {$height - 0.27}]"

utl::info FLW 821 [format "Outline %.3f x %.2f um for %.1f um2 of cells and SRAMs: utilization %.1f%%, aspect %.3f." \
  $width $height $area [expr {100 * $area / ($width * $height)}] [expr {$width / $height}]]
