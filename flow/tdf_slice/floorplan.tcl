# ============================================================================
# floorplan.tcl  Slice pins, clock tap and reserved M6 bands
# ============================================================================

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Reserved M6 bands
# ----------------------------------------------------------------------------

# A third of the M6 tracks stay free for the top's clock legs and spine
# crossings. They are split into seven bands of at most about 5 um, because
# the SRAM supply under a band can only run on M5, and the middle band
# carries the clock tap. A mirrored copy must see the same bands, and at 314
# rows the M6 tracks are not symmetric about the centre line, so the bands
# are boxes placed symmetrically in database units. Each still holds whole
# tracks of the top's grid in both orientations.
set m6          [$tech findLayer M6]
set m6_grid     [$block findTrackGrid $m6]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_pitch
set band_count  7
set band_tracks [expr {int(ceil($m6_count / 3.0 / $band_count))}]
set band_step   [expr {($m6_count / $band_count) * $m6_pitch}]
set band_half   [expr {$band_tracks * $m6_pitch / 2}]

set clock_x     [expr {round($width / 2 * $dbu)}]
set clock_y     [expr {[$die yMax] / 2}]
set clock_gap   [expr {round(0.5 * $dbu)}]

for {set k [expr {-($band_count / 2)}]} {$k <= $band_count / 2} {incr k} {
  set bottom [expr {$clock_y + $k * $band_step - $band_half}]
  set top    [expr {$clock_y + $k * $band_step + $band_half}]

  # The middle band leaves the clock pin open for the partition's own tree.
  if {$k == 0} {
    odb::dbObstruction_create $block $m6 0 $bottom [expr {$clock_x - $clock_gap}] $top
    odb::dbObstruction_create $block $m6 [expr {$clock_x + $clock_gap}] $bottom [$die xMax] $top
  } else {
    odb::dbObstruction_create $block $m6 0 $bottom [$die xMax] $top
  }
}
utl::info FLW 801 [format "M6 bands: %d of %.3f um, %.3f um apart, for %d M6 tracks." \
  $band_count [expr {2.0 * $band_half / $dbu}] [expr {double($band_step) / $dbu}] $m6_count]

# ----------------------------------------------------------------------------
# Clock tap
# ----------------------------------------------------------------------------

# The top's H-tree leg arrives on the middle band, so clk is a block pin on M6
# at the centre of the outline rather than on an edge. Its 0.16 um width holds
# M6 tracks of the top in both orientations.
set clock_term [$block findBTerm clk]
set clock_pin  [odb::dbBPin_create $clock_term]
set half_length [expr {round(0.32 * $dbu)}]
set half_width  [expr {round(0.08 * $dbu)}]
odb::dbBox_create $clock_pin $m6 \
  [expr {$clock_x - $half_length}] [expr {$clock_y - $half_width}] \
  [expr {$clock_x + $half_length}] [expr {$clock_y + $half_width}]
$clock_pin setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Signal pins sit on the south edge, which faces the spine, between the two
# SRAM columns, in the order of the data flow.
set pin_groups {
  rst_n
  dispatch_valid dispatch_data[*] dispatch_credit
  verdict_valid verdict_data[*]
  fill_req_valid fill_req_data[*] fill_req_credit
  fill_rsp_valid fill_rsp_tag[*] fill_rsp_error fill_rsp_data[*]
  scan_en scan_in[*] scan_out[*]
}

set pins {}
foreach pattern $pin_groups {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lappend pins {*}[lsort -dictionary $names]
}

set placed [lsort [concat $pins clk]]
set all_ports {}
foreach port [get_ports *] {
  lappend all_ports [get_full_name $port]
}
if {$placed ne [lsort $all_ports]} {
  utl::error FLW 802 "Pin list and ports differ: [llength $placed] listed, [llength $all_ports] ports."
}

set column_width 0.0
foreach master_name {fakeram_256x128 fakeram_256x64} {
  set master [[ord::get_db] findMaster $master_name]
  set column_width [expr {max($column_width, double([$master getWidth]) / $dbu)}]
}
set halo_x     $::env(MACRO_ROWS_HALO_X)
set span_left  [expr {round(($column_width + $halo_x) * $dbu)}]
set span_right [expr {round(($width - $column_width - $halo_x) * $dbu)}]

# Every pin is an M5 shape on an M5 track, touching the south edge, so the
# top's M5 wire meets it end-on and no via of the top lands on the boundary.
# An M5 pin keeps its x position in a mirrored copy, and the top's origins
# put the partition's M5 tracks on its own. Tracks within two pitches of the
# partition's M5 straps are skipped, and so are those under the ends of the
# spine's M5 straps, at the phases that the west and east columns of
# partitions see.
source [file join [file dirname [info script]] straps.tcl]
source [file join [file dirname [info script]] .. common die_plan.tcl]

set m5        [$tech findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_pitch
set clearance [expr {2 * $m5_pitch}]

set column_edges [list 0.0 $column_width [expr {$width - $column_width}] $width]
set own_offset   [expr {round([slice_m5_offset $column_edges 0.0] * $dbu)}]
set strap_half   [expr {round(0.06 * $dbu)}]
set pair_span    [expr {round(0.192 * $dbu)}]
set strap_pitch  [expr {round(5.4 * $dbu)}]
set windows [list [list [expr {$own_offset - $strap_half}] [expr {$own_offset + $pair_span + $strap_half}]]]

# Partition origins as the top's floorplan snaps them to its M5 tracks
proc nearest_m5_track {x pitch} {
  set residue [expr {$x % $pitch}]
  return [expr {$residue <= $pitch / 2 ? $x - $residue : $x + $pitch - $residue}]
}
set west_x [nearest_m5_track [expr {round($::die_edge_margin * $dbu)}] $m5_pitch]
set east_x [nearest_m5_track [expr {$west_x + [$die xMax] + round($::die_channel_width * $dbu)}] $m5_pitch]
set spine_centre [expr {round(($::die_core_inset + $::spine_m5_offset) * $dbu)}]
set spine_span   [expr {round(($::spine_m5_width + $::spine_m5_spacing) * $dbu)}]
set spine_half   [expr {round($::spine_m5_width / 2 * $dbu)}]
foreach origin [list $west_x $east_x] {
  set centre [expr {($spine_centre - $origin) % $strap_pitch}]
  lappend windows [list [expr {$centre - $spine_half}] [expr {$centre + $spine_span + $spine_half}]]
}

set free_tracks {}
for {set track 0} {$track < $m5_count} {incr track} {
  set x [expr {$m5_origin + $track * $m5_pitch}]
  if {$x - $m5_pitch / 2 < $span_left || $x + $m5_pitch / 2 > $span_right} {
    continue
  }
  set free 1
  foreach window $windows {
    lassign $window low high
    set phase [expr {($x - $low) % $strap_pitch}]
    if {$phase < $high - $low + $clearance || $phase > $strap_pitch - $clearance} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend free_tracks $x
  }
}

# Pins keep the data-flow order, each on the free track nearest its even
# share of the span, and at least two tracks from the one before.
set pin_count [llength $pins]
if {[llength $free_tracks] < 2 * $pin_count} {
  utl::error FLW 804 "[llength $free_tracks] free M5 tracks for $pin_count pins."
}
set pin_pitch  [expr {double($span_right - $span_left) / $pin_count}]
set pin_half   [expr {[$m5 getWidth] / 2}]
set pin_depth  [expr {round(0.192 * $dbu)}]
set next  0
set index 0
foreach pin $pins {
  set nominal [expr {$span_left + ($index + 0.5) * $pin_pitch}]
  set left_pins [expr {$pin_count - $index - 1}]
  set choice $next
  for {set candidate $next} {$candidate < [llength $free_tracks] - 2 * $left_pins} {incr candidate} {
    if {abs([lindex $free_tracks $candidate] - $nominal) < abs([lindex $free_tracks $choice] - $nominal)} {
      set choice $candidate
    }
    if {[lindex $free_tracks $candidate] > $nominal} {
      break
    }
  }
  set x [lindex $free_tracks $choice]
  set next $choice
  while {$next < [llength $free_tracks] && [lindex $free_tracks $next] < $x + 2 * $m5_pitch} {
    incr next
  }

  set bterm [$block findBTerm $pin]
  set bpin  [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m5 [expr {$x - $pin_half}] 0 [expr {$x + $pin_half}] $pin_depth
  $bpin setPlacementStatus FIRM
  incr index
}
utl::info FLW 803 [format "%d M5 pins on %d free tracks from %.2f to %.2f um, %.3f um apart." \
  $pin_count [llength $free_tracks] [expr {double($span_left) / $dbu}] [expr {double($span_right) / $dbu}] \
  [expr {$pin_pitch / $dbu}]]
