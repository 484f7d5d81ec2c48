# ============================================================================
# partition_views.tcl  Early abstract and timing view of tdf_slice
# ============================================================================

set corner     $::env(VIEW_CORNER)
set views      $::env(VIEWS_DIR)
set slice_odb  $::env(SLICE_ODB)
set slice_sdc  $::env(SLICE_SDC)

file mkdir $views

# ----------------------------------------------------------------------------
# Design and one corner
# ----------------------------------------------------------------------------

foreach library $::env(VIEW_LIB_FILES) {
  read_liberty $library
}
read_db $slice_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# View constraints
# ----------------------------------------------------------------------------

# write_timing_model folds the clock port's driving cell into every arc, and
# the top's own derates apply again to the model's arcs. The view is therefore
# written from a copy of the functional SDC whose driving cells leave out the
# clock and which has no derates.
proc strip_constraints {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_timing_derate\M} $line]} continue
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      if {![regsub {\[all_inputs\]} $line {[all_inputs -no_clocks]} line]} continue
    }
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]} $line all name]} {
      lappend lines [strip_constraints [file join [file dirname $path] $name]]
      continue
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

set view_sdc [file join $views tdf_slice.view.sdc]
set channel [open $view_sdc w]
puts $channel [strip_constraints $slice_sdc]
close $channel
read_sdc $view_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set placed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# Once the partition has its clock tree, the arcs are timed with the clock
# propagated and the model states the tree's delay as insertion delay. Before
# that, the clock net is one unbuffered net whose delay means nothing, so the
# arcs are timed with an ideal clock and the model's clock tree paths are
# removed. The top then times the partition as ideally clocked, like itself.
set clock_built [expr {[regexp {^(\d)_} [file tail $slice_odb] all stage] && $stage >= 4}]
if {$clock_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set lib_file [file join $views tdf_slice_$corner.lib]
write_timing_model -library_name tdf_slice_$corner -cell_name tdf_slice $lib_file

if {!$clock_built} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set kept {}
  set group {}
  set depth 0
  foreach line [split $text "\n"] {
    if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group {}
      set depth 0
    }
    if {$depth > 0 || [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {clock_tree_path} [join $group "\n"]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
utl::info FLW 951 "Wrote the $corner timing view from [file tail $slice_odb]."

# The abstract is written once, in the slow session.
if {$corner ne "slow"} {
  exit
}

# ----------------------------------------------------------------------------
# Reserved M6 bands
# ----------------------------------------------------------------------------

# The partition keeps its router out of the bands with M6 blockages. A band
# split around the clock pin counts as one band across the whole width.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
set bands [lsort -unique -integer -index 0 $bands]
if {[llength $bands] == 0} {
  utl::error FLW 952 "No M6 band blockages found in [file tail $slice_odb]."
}

set die    [$block getDieArea]
set width  [format %.3f [expr {double([$die dx]) / $dbu}]]
set height [format %.3f [expr {double([$die dy]) / $dbu}]]

set m6_rects {}
set bottom 0
foreach band $bands {
  lassign $band band_bottom band_top
  if {$band_bottom > $bottom} {
    lappend m6_rects [format "      RECT 0 %.3f %s %.3f ;" \
      [expr {double($bottom) / $dbu}] $width [expr {double($band_bottom) / $dbu}]]
  }
  set bottom [expr {max($bottom, $band_top)}]
}
if {$bottom < [$die dy]} {
  lappend m6_rects [format "      RECT 0 %.3f %s %s ;" [expr {double($bottom) / $dbu}] $width $height]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set raw_lef [file join $views tdf_slice.raw.lef]
write_abstract_lef -bloat_occupied_layers $raw_lef

set channel [open $raw_lef]
set text [read $channel]
close $channel

# The whole outline is obstructed on M1 to M4, whether or not the early
# database has shapes there yet, and M6 is open over the bands only. M5 is
# open in a 0.3 um strip along the spine edge, where the top's M5 wires meet
# the pins end-on.
set obstructions {}
lappend obstructions "  OBS"
foreach layer_name {M1 M2 M3 M4} {
  lappend obstructions "    LAYER $layer_name ;" "      RECT 0 0 $width $height ;"
}
lappend obstructions "    LAYER M5 ;" "      RECT 0 0.300 $width $height ;"
lappend obstructions "    LAYER M6 ;" {*}$m6_rects
lappend obstructions "  END"

# Obstructions on layers other than the metals, such as the implant layers,
# are kept as written.
set lines {}
set inside_obs 0
set keep_layer 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside_obs 1
    lappend lines {*}[lrange $obstructions 0 end-1]
    continue
  }
  if {$inside_obs} {
    if {[regexp {^\s*END\s*$} $line]} {
      set inside_obs 0
      lappend lines [lindex $obstructions end]
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line all layer_name]} {
      set keep_layer [expr {![regexp {^M\d$} $layer_name]}]
      if {$keep_layer} {
        lappend lines $line
      }
    } elseif {$keep_layer} {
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
  utl::error FLW 953 "The abstract has no OBS section to replace."
}

set channel [open [file join $views tdf_slice.lef] w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file delete $raw_lef
utl::info FLW 954 "Wrote the abstract with [llength $bands] open M6 bands."
