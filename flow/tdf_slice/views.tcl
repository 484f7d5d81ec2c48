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

# The top reaches each M4 and M6 pin on the spine edge by a via from M5, so
# M5 is left open over the width of each such pin in a strip 0.2 um deep
# along that edge. The slice's own M5 there lies on the same net as the pin.
# An M6 pin reached from M7 instead would take a via pad on an M7 track that
# need not lie inside the pin.
set strip 0.200
set slots {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in {M4 M6} && [$box yMin] == 0} {
        lappend slots [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set slots [lsort -integer -index 0 $slots]
lappend obstructions "    LAYER M5 ;" "      RECT 0 $strip $width $height ;"
set left 0
foreach slot $slots {
  lassign $slot slot_left slot_right
  if {$slot_left > $left} {
    lappend obstructions [format "      RECT %.3f 0 %.3f %.3f ;" \
      [expr {double($left) / $dbu}] [expr {double($slot_left) / $dbu}] $strip]
  }
  set left [expr {max($left, $slot_right)}]
}
lappend obstructions [format "      RECT %.3f 0 %s %.3f ;" [expr {double($left) / $dbu}] $width $strip]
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
