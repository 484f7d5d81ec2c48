# ============================================================================
# layout.tcl  Hand-off netlists, abstract and parasitics of one level
# ============================================================================

set level   $::env(LEVEL)
set out     $::env(HANDOFF_DIR)
set results $::env(RESULTS)

read_db $results/6_final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  utl::error FLW 980 "$results/6_final.odb holds [$block getName], not $level."
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {x0 y0 x1 y1} {
  return "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fillers, decaps and well taps have no signal pin and are left out of both
# netlists, as in the sign-off export.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]

set raw_lef $out/$level.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set channel [open $raw_lef]
set raw_lines [split [read $channel] "\n"]
close $channel
file delete $raw_lef

set obstructions [list "  OBS"]
set supply_pins  {}

if {$level eq "tdf_slice"} {

  # Partition: M1 to M5 closed, M6 open over the reserved bands. The router's
  # M6 blockages mark the bands, and the band split around the clock pin
  # counts as one band across the whole width.
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -unique -integer -index 0 $bands]
  if {[llength $bands] != 7} {
    utl::error FLW 981 "Expected 7 reserved M6 bands, found [llength $bands]."
  }

  foreach layer_name {M1 M2 M3 M4} {
    lappend obstructions "    LAYER $layer_name ;" [rect 0 0 $width $height]
  }

  # The top reaches each M4 and M6 pin on the spine edge by a via from M5, so
  # M5 is left open over the width of each such pin in a strip 0.2 um deep.
  # The slice's own M5 there lies on the same net as the pin.
  set strip [expr {round(0.2 * $dbu)}]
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
  lappend obstructions "    LAYER M5 ;" [rect 0 $strip $width $height]
  set left 0
  foreach slot [lsort -integer -index 0 $slots] {
    lassign $slot slot_left slot_right
    if {$slot_left > $left} {
      lappend obstructions [rect $left 0 $slot_left $strip]
    }
    set left [expr {max($left, $slot_right)}]
  }
  lappend obstructions [rect $left 0 $width $strip]

  lappend obstructions "    LAYER M6 ;"
  set bottom 0
  foreach band $bands {
    lassign $band band_bottom band_top
    lappend obstructions [rect 0 $bottom $width $band_bottom]
    set bottom $band_top
  }
  lappend obstructions [rect 0 $bottom $width $height]

} else {

  # Top: the spine, the partitions and the M7 straps fill M1 to M7 across the
  # whole outline, so those layers are closed as a whole, except for a notch
  # of the layer's spacing around each edge pin, where a neighbour reaches the
  # pin on its own layer. M8 carries only the supply straps, which are given
  # as they lie, and M9 holds the supply pins alone.
  set notches {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        set x0 [expr {max(0, [$box xMin] - $space)}]
        set y0 [expr {max(0, [$box yMin] - $space)}]
        set x1 [expr {min($width, [$box xMax] + $space)}]
        set y1 [expr {min($height, [$box yMax] + $space)}]
        if {$x0 == 0} {
          set edge west
        } elseif {$x1 == $width} {
          set edge east
        } elseif {$y0 == 0} {
          set edge south
        } elseif {$y1 == $height} {
          set edge north
        } else {
          utl::error FLW 982 "Pin [$bterm getName] does not reach the outline."
        }
        dict lappend notches [$layer getName] [list $edge $x0 $y0 $x1 $y1]
      }
    }
  }

  foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstructions "    LAYER $layer_name ;"
    if {![dict exists $notches $layer_name]} {
      lappend obstructions [rect 0 0 $width $height]
      continue
    }

    # Each edge with pins gets a strip as deep as its deepest notch, cut at
    # the notches, and the rest of the outline is one rectangle.
    set depth {west 0 east 0 south 0 north 0}
    foreach notch [dict get $notches $layer_name] {
      lassign $notch edge x0 y0 x1 y1
      switch $edge {
        west  { set reach $x1 }
        east  { set reach [expr {$width - $x0}] }
        south { set reach $y1 }
        north { set reach [expr {$height - $y0}] }
      }
      dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
    }
    set inner_x0 [dict get $depth west]
    set inner_x1 [expr {$width - [dict get $depth east]}]
    set inner_y0 [dict get $depth south]
    set inner_y1 [expr {$height - [dict get $depth north]}]
    lappend obstructions [rect $inner_x0 $inner_y0 $inner_x1 $inner_y1]

    set strips [list \
      west  [list 0 0 $inner_x0 $height] \
      east  [list $inner_x1 0 $width $height] \
      south [list $inner_x0 0 $inner_x1 $inner_y0] \
      north [list $inner_x0 $inner_y1 $inner_x1 $height]]
    dict for {edge strip} $strips {
      if {[dict get $depth $edge] == 0} continue
      lassign $strip sx0 sy0 sx1 sy1
      set along [expr {$edge in {west east}}]
      set spans {}
      foreach notch [dict get $notches $layer_name] {
        lassign $notch notch_edge x0 y0 x1 y1
        if {$notch_edge ne $edge} continue
        lappend spans [expr {$along ? [list $y0 $y1] : [list $x0 $x1]}]
      }
      set start [expr {$along ? $sy0 : $sx0}]
      set end   [expr {$along ? $sy1 : $sx1}]
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_start span_end
        if {$span_start > $start} {
          lappend obstructions [expr {$along ? [rect $sx0 $start $sx1 $span_start] : [rect $start $sy0 $span_start $sy1]}]
        }
        set start [expr {max($start, $span_end)}]
      }
      if {$start < $end} {
        lappend obstructions [expr {$along ? [rect $sx0 $start $sx1 $end] : [rect $start $sy0 $end $sy1]}]
      }
    }
  }

  # Supply straps on M8 as obstructions and on M9 as pins
  lappend obstructions "    LAYER M8 ;"
  foreach net_name {VDD VSS} use {POWER GROUND} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer_name [[$wire getTechLayer] getName]
        if {$layer_name eq "M8"} {
          lappend obstructions [rect [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        } elseif {$layer_name eq "M9"} {
          lappend straps [rect [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    if {![llength $straps]} {
      utl::error FLW 983 "No M9 straps found on $net_name."
    }
    dict set supply_pins $net_name [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" \
      "    PORT" "      LAYER M9 ;" {*}[lsort -unique $straps] "    END" "  END $net_name"]
  }
}

# The metal obstructions are replaced, those on the implant layers kept, and
# at the top the supply pins are the M9 straps.
set lines {}
set inside_obs 0
set keep_layer 0
set skip_pin ""
foreach line $raw_lines {
  if {$skip_pin ne ""} {
    if {[regexp "^\\s*END\\s+$skip_pin\\s*$" $line]} {
      lappend lines {*}[dict get $supply_pins $skip_pin]
      set skip_pin ""
    }
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name] && [dict exists $supply_pins $pin_name]} {
    set skip_pin $pin_name
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside_obs 1
    lappend lines {*}$obstructions
    continue
  }
  if {$inside_obs} {
    if {[regexp {^\s*END\s*$} $line]} {
      set inside_obs 0
      lappend lines $line
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
      set keep_layer [expr {![regexp {^M[0-9]$} $layer_name]}]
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
  utl::error FLW 984 "The abstract has no OBS section."
}
set channel [open $out/$level.lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so one extraction serves every
# corner. The cut resistances are the platform's, as in the flow, and the
# slow libraries give their units.
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$level.spef
file delete $level.totCap
utl::info FLW 985 "Wrote the netlists, abstract and parasitics of $level."
