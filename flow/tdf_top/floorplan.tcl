# ============================================================================
# floorplan.tcl  Die, spine and partition placement on tracks
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common die_plan.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Partitions and their outline
# ----------------------------------------------------------------------------

set slices [instances_of tdf_slice]
if {[llength $slices] != 4} {
  utl::error FLW 902 "Expected four tdf_slice instances, found [llength $slices]."
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width  [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set edge_margin    [to_dbu $::die_edge_margin]
set channel_width  [to_dbu $::die_channel_width]
set spine_height   [to_dbu $::die_spine_height]
set core_inset     [to_dbu $::die_core_inset]
set site           [core_site]
set row_height     [$site getHeight]
set site_width     [$site getWidth]

# ----------------------------------------------------------------------------
# Origins snapped to tracks
# ----------------------------------------------------------------------------

set x_conditions [list [track_condition M5 x $slice_width 0]]
set upright_y  [list [track_condition M6 y $slice_height 0]]
set mirrored_y [list [track_condition M6 y $slice_height 1]]

set west_x  [snap_to_tracks $edge_margin $x_conditions]
set east_x  [snap_to_tracks [expr {$west_x + $slice_width + $channel_width}] $x_conditions]
set south_y [snap_to_tracks $edge_margin $mirrored_y]
set spine_bottom [expr {$south_y + $slice_height}]
set north_y [snap_to_tracks [expr {$spine_bottom + $spine_height}] $upright_y]
set spine_top $north_y

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set die_width  [expr {$east_x + $slice_width + $edge_margin}]
set x_period   [lindex $x_conditions 0 0]
set die_width  [expr {(($die_width + $x_period - 1) / $x_period) * $x_period}]
set die_height [expr {$north_y + $slice_height + $edge_margin}]
set die_height [expr {(($die_height + $row_height - 1) / $row_height) * $row_height}]

set core_right [expr {$die_width - $core_inset - ($die_width - 2 * $core_inset) % $site_width}]
set core_top   [expr {$die_height - $core_inset - ($die_height - 2 * $core_inset) % $row_height}]

set die_area  [list 0 0 [to_um $die_width] [to_um $die_height]]
set core_area [list [to_um $core_inset] [to_um $core_inset] [to_um $core_right] [to_um $core_top]]

set die_box [$block getDieArea]
if {[$die_box xMax] != $die_width || [$die_box yMax] != $die_height} {
  initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
  source $::env(MAKE_TRACKS)
}

# ----------------------------------------------------------------------------
# Partition placement
# ----------------------------------------------------------------------------

set slice_places [dict create \
  u_slice0 [list $west_x $north_y R0] \
  u_slice1 [list $east_x $north_y R0] \
  u_slice2 [list $west_x $south_y MX] \
  u_slice3 [list $east_x $south_y MX]]

foreach inst $slices {
  set name [$inst getName]
  if {![dict exists $slice_places $name]} {
    utl::error FLW 903 "Partition instance $name has no planned place."
  }
  lassign [dict get $slice_places $name] x y orient
  place_macro -macro_name $name -location [list [to_um $x] [to_um $y]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Track check
# ----------------------------------------------------------------------------

# A track must run inside every M5 and M6 pin shape, with room for a wire of
# the layer's width. Every signal pin on the spine edge is an M5 shape one
# wire wide, which the top's M5 wire meets end-on, so its track runs through
# its centre.
proc track_inside {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] offset count pitch
  } else {
    lassign [$grid getGridPatternY 0] offset count pitch
  }
  set half_width [expr {[$layer getWidth] / 2}]
  set low  [expr {$low + $half_width}]
  set high [expr {$high - $half_width}]
  set track [expr {$offset + (($low - $offset + $pitch - 1) / $pitch) * $pitch}]
  return [expr {$track <= $high}]
}

set checked   0
set off_track 0
foreach inst $slices {
  lassign [$inst getOrigin] origin_x origin_y
  set x_sign [expr {[$inst getOrient] in {MY R180} ? -1 : 1}]
  set y_sign [expr {[$inst getOrient] in {MX R180} ? -1 : 1}]
  foreach mterm [[$inst getMaster] getMTerms] {
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        set x1 [expr {$origin_x + $x_sign * [$box xMin]}]
        set x2 [expr {$origin_x + $x_sign * [$box xMax]}]
        set y1 [expr {$origin_y + $y_sign * [$box yMin]}]
        set y2 [expr {$origin_y + $y_sign * [$box yMax]}]
        set left   [expr {min($x1, $x2)}]
        set right  [expr {max($x1, $x2)}]
        set bottom [expr {min($y1, $y2)}]
        set top    [expr {max($y1, $y2)}]
        switch [$layer getName] {
          M5 { set fits [track_inside $layer $left $right] }
          M6 { set fits [track_inside $layer $bottom $top] }
          default { set fits 1 }
        }
        if {$signal && [$box yMin] == 0 && [$layer getName] ne "M5"} {
          set fits 0
        }
        incr checked
        if {!$fits} {
          incr off_track
          if {$off_track <= 5} {
            utl::warn FLW 906 "[$inst getName]/[$mterm getName] on [$layer getName] is off the top's tracks."
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Floorplan"
puts [format "  %-18s %10s %10s" die [to_um $die_width] [to_um $die_height]]
puts [format "  %-18s %10s %10s" spine [to_um $spine_bottom] [to_um $spine_top]]
puts [format "  %-18s %10s %10s" "slice outline" [to_um $slice_width] [to_um $slice_height]]
puts [format "  %-18s %10s" channel [to_um [expr {$east_x - $west_x - $slice_width}]]]
foreach inst $slices {
  set box [$inst getBBox]
  puts [format "  %-18s %10s %10s %4s" [$inst getName] \
    [to_um [$box xMin]] [to_um [$box yMin]] [$inst getOrient]]
}
puts [format "  %-18s %10d" "pin shapes" $checked]
puts [format "  %-18s %10d" "off track" $off_track]
if {$off_track > 0} {
  utl::error FLW 904 "$off_track partition pin shapes lie off the top's tracks."
}
