# ============================================================================
# pdn.tcl  Top power grid from rails to the bump mesh
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common die_plan.tcl]

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

set bumps [bump_array]

# M8 and M9 straps of one net repeat every 9 um, a fifth of the bump pitch,
# and the two nets alternate 4.5 um apart. Every pad then covers two straps
# of its own net, 4.5 um either side of its centre, with one strap of the
# other net between them.
set mesh_pitch 9.0
set mesh_width 1.6

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid top -layer M5 -width $::spine_m5_width -spacing $::spine_m5_spacing \
  -pitch $::spine_m5_pitch -offset $::spine_m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# A strap offset counts from the core origin to the centre of the first strap.
proc first_offset {centre pitch origin} {
  return [expr {fmod(fmod($centre - $origin, $pitch) + $pitch, $pitch)}]
}

# M7 pairs straddle the clock pin, so the pin and the trunk in the north and
# south channels fall between a VDD and a VSS strap. The pitch is about half
# the M6 one because the M7 straps carry the partitions' and SRAMs' current
# down from the mesh: at 10.8 um the drop at the tracker SRAMs was 3.5% (run
# R2c), and M7 carries under 1% of the signal demand. Every strap is centred
# on an M7 track and the pitch is a whole number of tracks, so that the track
# beside each edge keeps its spacing. Straps off the track grid left signal
# wires 2 nm into them at the partition edges (run R4 at a 5.4 um pitch).
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridPatternX 0] \
  m7_track_offset m7_track_count m7_track_pitch
set m7_tracks 84
set m7_pitch  [to_um [expr {$m7_tracks * $m7_track_pitch}]]
set m7_width  0.544
set clock_x   [expr {$m7_track_offset + (([$die xMax] / 2 - $m7_track_offset) / $m7_track_pitch) * $m7_track_pitch}]
set m7_centre [expr {$clock_x - $m7_tracks / 4 * $m7_track_pitch}]
set m7_offset [expr {($m7_centre - [$core xMin]) % ($m7_tracks * $m7_track_pitch)}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset [to_um $m7_offset] \
  -starts_with POWER -extend_to_boundary

add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [first_offset [dict get $bumps y0] $mesh_pitch [to_um [$core yMin]]] \
  -starts_with GROUND -extend_to_boundary

add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset [first_offset [dict get $bumps x0] $mesh_pitch [to_um [$core xMin]]] \
  -starts_with GROUND -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches keep V6 cuts 45 nm apart and V8 cuts clear of the wide-metal
# spacing, which the default via arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# A partition's M6 straps are its supply pins. They are reached from the
# top's M7 straps only, and the partition keeps M1 to M6 to itself.
define_pdn_grid -name partition -macro -cells tdf_slice -voltage_domains CORE \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# An SRAM draws up to 11 mA through its M4 rails, which only one core M5
# strap of each net crosses. Its own M5 straps cross every rail. The halo
# stays inside the row halo, because pdngen cuts the core rails under it
# and would leave the cells beside the SRAM fed along their own pins.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeregfile_64x64} \
  -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.30
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Partition blockages
# ----------------------------------------------------------------------------

# The partitions' abstracts leave M6 open over the reserved bands, and pdngen
# would run the top's M6 straps through them. Temporary M5 and M6 blockages
# over every partition keep those straps in the spine and channels. The flow
# runs pdngen after this file, and pdn_post.tcl removes the blockages.
foreach inst [instances_of tdf_slice] {
  set box [$inst getBBox]
  foreach layer_name {M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
