# ============================================================================
# views.tcl  Abstract and timing view of the routed slice
# ============================================================================

source $::env(OBJECTS)/vars.tcl

set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS)

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# With both corners loaded, the fast view would get the slow clock-to-output
# and hide hold misses at the top, so each session reads one corner.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# View constraints
# ----------------------------------------------------------------------------

# write_timing_model folds the clock port's driving cell into every arc, and
# the top applies its own derates to the model's arcs again. The functional
# SDC is therefore read from a copy without driving cells and derates, and the
# data inputs get their driver back.
proc ::view_constraints {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set kept {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_(driving_cell|timing_derate)\M} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $line -> name]} {
      lappend kept {*}[view_constraints [file join [file dirname $path] $name]]
      continue
    }
    lappend kept $line
  }
  return $kept
}

set lines [view_constraints $::env(PROJECT_ROOT)/constraints/tdf_slice.func.sdc]
lappend lines "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]"

set view_sdc $views/tdf_slice_$corner.view.sdc
set channel [open $view_sdc w]
puts $channel [join $lines "\n"]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name tdf_slice_$corner -cell_name tdf_slice $views/tdf_slice_$corner.lib
utl::info FLW 951 "Wrote the $corner timing view of the routed slice."

if {$corner ne "slow"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The router's M6 blockages mark the bands that the top routes over. The band
# split around the clock pin counts as one band across the whole width.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -unique -integer -index 0 $bands]
if {[llength $bands] != 7} {
  utl::error FLW 952 "Expected 7 reserved M6 bands, found [llength $bands]."
}

set die    [$block getDieArea]
set width  [format %.3f [expr {double([$die dx]) / $dbu}]]
set height [format %.3f [expr {double([$die dy]) / $dbu}]]

# M1 to M4 are closed over the whole outline, and M6 everywhere but the bands.
set obstructions [list "  OBS"]
foreach layer_name {M1 M2 M3 M4} {
  lappend obstructions "    LAYER $layer_name ;" "      RECT 0 0 $width $height ;"
}

# The top meets each spine-edge pin end-on with an M5 wire, so along that
# edge the abstract shows the partition's own M5, V4 and V5 shapes as they
# are, and M5 is closed above the strip. M5 of a pin's own net on the pin's
# track is left out: shown as an obstruction, the via just above a pin put
# the line-end keep-out of every top wire into it (816 Lef58EolKeepOut
# markers that the router could not clear in run R7).
set strip [expr {round(0.3 * $dbu)}]
set edge_layers {M5 V4 V5}
set edge_shapes [dict create M5 {} V4 {} V5 {}]

set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == 0} {
        dict lappend pin_boxes [[$bterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

proc ::keep_edge_shape {net_name layer_name left bottom right top} {
  upvar #0 edge_shapes shapes pin_boxes pins strip strip edge_layers layers
  if {$bottom >= $strip || $layer_name ni $layers} {
    return
  }
  if {$layer_name eq "M5" && [dict exists $pins $net_name]} {
    foreach pin [dict get $pins $net_name] {
      lassign $pin pin_left pin_bottom pin_right pin_top
      if {$left < $pin_right && $right > $pin_left} {
        return
      }
    }
  }
  dict lappend shapes $layer_name [list $left $bottom $right [expr {min($top, $strip)}]]
}

proc ::keep_via_shapes {net_name via x y} {
  foreach box [$via getBoxes] {
    keep_edge_shape $net_name [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  set net_name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        keep_via_shapes $net_name $via {*}[$sbox getViaXY]
      } else {
        keep_edge_shape $net_name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        keep_via_shapes $net_name $via {*}[$shape getViaXY]
      } else {
        keep_edge_shape $net_name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

lappend obstructions "    LAYER M5 ;" [format "      RECT 0 %.3f %s %s ;" [expr {double($strip) / $dbu}] $width $height]
foreach layer_name $edge_layers {
  if {$layer_name ne "M5"} {
    lappend obstructions "    LAYER $layer_name ;"
  }
  foreach box [lsort -unique [dict get $edge_shapes $layer_name]] {
    lappend obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {double($value) / $dbu}}]]
  }
}
utl::info FLW 955 [format "Edge strip: %d M5, %d V4 and %d V5 shapes." \
  [llength [dict get $edge_shapes M5]] [llength [dict get $edge_shapes V4]] [llength [dict get $edge_shapes V5]]]
lappend obstructions "    LAYER M6 ;"
set bottom 0
foreach band $bands {
  lassign $band band_bottom band_top
  lappend obstructions [format "      RECT 0 %.3f %s %.3f ;" \
    [expr {double($bottom) / $dbu}] $width [expr {double($band_bottom) / $dbu}]]
  set bottom $band_top
}
lappend obstructions [format "      RECT 0 %.3f %s %s ;" [expr {double($bottom) / $dbu}] $width $height]

set raw_lef $views/tdf_slice.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set channel [open $raw_lef]
set text [read $channel]
close $channel

# The metal obstructions are replaced, and those on the implant layers kept.
set lines {}
set inside 0
set keep 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside 1
    lappend lines {*}$obstructions
    continue
  }
  if {$inside} {
    if {[regexp {^\s*END\s*$} $line]} {
      set inside 0
      lappend lines $line
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
      set keep [expr {![regexp {^M[0-9]$} $layer_name]}]
      if {$keep} {
        lappend lines $line
      }
    } elseif {$keep} {
      lappend lines $line
    }
    continue
  }
  lappend lines $line
  if {[regexp {^\s*CLASS BLOCK} $line]} {
    lappend lines "  SYMMETRY X Y ;"
  }
}
if {[lsearch -regexp $lines {^\s*OBS}] < 0} {
  utl::error FLW 953 "The abstract has no OBS section."
}

set channel [open $views/tdf_slice.lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file delete $raw_lef
utl::info FLW 954 "Wrote the abstract with [llength $bands] open M6 bands."
