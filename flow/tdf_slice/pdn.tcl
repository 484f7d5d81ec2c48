# ============================================================================
# pdn.tcl  Slice supply grid on M1, M2, M5 and M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps also run over the SRAM columns and carry their current to the
# nearest M6 pair. At 0.12 um and a 5.4 um pitch, three pairs cross each
# column, and the tag array's 8.6 mA drops about 3.4 mV (0.5%) on its longest
# run between M6 pairs, against the partition's 1.0%.
source [file join [file dirname [info script]] straps.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]

set column_edges {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend column_edges [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}
set m5_offset [slice_m5_offset $column_edges [expr {double([$core xMin]) / $dbu}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset

# M6 straps, which are also the partition's supply pins, take one VSS and VDD
# pair in the middle of each space between the reserved bands, and one in
# each edge space. Both straps of a pair are centred on M6 tracks.
set band_edges {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend band_edges [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set band_edges [lsort -unique -real -index 0 $band_edges]

set core_bottom [expr {double([$core yMin]) / $dbu}]
set gap_bottom  0.0
foreach band [concat $band_edges [list [list $height $height]]] {
  lassign $band band_bottom band_top
  set gap_centre [expr {($gap_bottom + $band_bottom) / 2}]
  set first_track [expr {round(($gap_centre - 0.192 - 0.016) / 0.064)}]
  set offset [expr {0.016 + 0.064 * $first_track - $core_bottom}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
    -offset $offset -pitch $height -number_of_straps 1
  set gap_bottom $band_top
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 stripes across the whole macro. The core
# grid's M5 straps cross them, and this grid adds the vias.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
