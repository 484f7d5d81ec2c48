# ============================================================================
# check_floorplan.tcl  Floorplan targets on the floorplan and placed databases
# ============================================================================

source $::env(OBJECTS)/vars.tcl

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc inform {message} {
  puts "INFO $message"
}

proc open_database {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc is_tap {inst} {
  return [string match TAPCELL* [[$inst getMaster] getName]]
}

proc track_positions {block layer_name axis} {
  set grid [$block findTrackGrid [[[$block getDataBase] getTech] findLayer $layer_name]]
  if {$axis eq "y"} {
    return [$grid getGridPatternY 0]
  }
  return [$grid getGridPatternX 0]
}

proc on_track {position pattern} {
  lassign $pattern origin count step
  return [expr {($position - $origin) % $step == 0 && $position >= $origin}]
}

set level       $::env(LEVEL)
set floorplan   [open_database $::env(RESULTS)/2_floorplan.odb]
set block       [open_database $::env(RESULTS)/3_place.odb]
set dbu         [$block getDbUnitsPerMicron]
set die         [$block getDieArea]
set width       [microns $block [$die dx]]
set height      [microns $block [$die dy]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

# Standard cells and macros over the outline, taps left out, at the floorplan
set cell_area 0.0
foreach inst [$floorplan getInsts] {
  if {![is_tap $inst]} {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
set target      52.0
set tolerance   3.0
inform [format "outline %.3f x %.3f um, aspect %.3f, utilization %.1f%%" $width $height [expr {$width / $height}] $utilization]
if {$level eq "tdf_slice" && abs($utilization - $target) > $tolerance} {
  fail [format "utilization %.1f%% is outside %.0f +/- %.0f%%" $utilization $target $tolerance]
}

# The core, one row less at the north and south edges, must hold the tag
# array, in the fewest whole rows.
if {$level eq "tdf_slice"} {
  set row_um     [microns $block [[[lindex [$block getRows] 0] getSite] getHeight]]
  set tag_height [microns $block [[[$block getDataBase] findMaster fakeram_256x128] getHeight]]
  set rows       [expr {int(round($height / $row_um))}]
  set needed     [expr {int(ceil($tag_height / $row_um - 1e-6)) + 2}]
  if {$rows != $needed} {
    fail "height of $rows rows, expected $needed for a [format %.2f $tag_height] um tag array"
  }
}

# ----------------------------------------------------------------------------
# Routing layers and reserved M6 bands
# ----------------------------------------------------------------------------

set top_layer [expr {$level eq "tdf_slice" ? "M6" : "M7"}]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer || $::env(MIN_ROUTING_LAYER) ne "M2"} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to $top_layer with M1 inside cells"
}

if {$level eq "tdf_slice"} {
  set m6_tracks [track_positions $block M6 y]
  lassign $m6_tracks m6_origin m6_count m6_pitch

  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -unique -integer -index 0 $bands]

  set reserved 0
  foreach band $bands {
    lassign $band bottom top
    if {[microns $block [expr {$top - $bottom}]] > 5.0} {
      fail "M6 band at [microns $block $bottom] um is [microns $block [expr {$top - $bottom}]] um tall"
    }
    for {set track 0} {$track < $m6_count} {incr track} {
      set y [expr {$m6_origin + $track * $m6_pitch}]
      if {$y > $bottom && $y < $top} {
        incr reserved
      }
    }
    set mirrored [list [expr {[$die yMax] - $top}] [expr {[$die yMax] - $bottom}]]
    if {[lsearch -exact $bands $mirrored] < 0} {
      fail "M6 band at [microns $block $bottom] um has no mirror image about the centre line"
    }
  }
  inform "M6 bands: [llength $bands], $reserved of $m6_count tracks reserved"
  if {3 * $reserved < $m6_count} {
    fail "the M6 bands reserve $reserved of $m6_count tracks, less than a third"
  }

  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set centre_band {}
  foreach band $bands {
    if {[lindex $band 0] < $centre_y && [lindex $band 1] > $centre_y} {
      set centre_band $band
    }
  }
  if {$centre_band eq {}} {
    fail "no M6 band runs through the centre line"
  }

  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach band $bands {
          if {[$wire yMin] < [lindex $band 1] && [$wire yMax] > [lindex $band 0]} {
            fail "[$net getName] M6 strap at [microns $block [$wire yMin]] um runs inside a reserved band"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > 6} {
          fail "[$net getName] has a shape on [[$wire getTechLayer] getName]"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}

if {$level eq "tdf_slice"} {
  set banks {}
  foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    switch $master {
      fakeram_256x128 {
        if {[$inst getOrient] ne "MY"} {
          fail "tag array $name has orientation [$inst getOrient], expected MY"
        }
        if {[$box xMin] != [$die xMin]} {
          fail "tag array $name is not flush with the west edge"
        }
        set west_column [$box xMax]
      }
      fakeram_256x64 {
        if {[$inst getOrient] ne "R0"} {
          fail "data bank $name has orientation [$inst getOrient], expected R0"
        }
        if {[$box xMax] != [$die xMax]} {
          fail "data bank $name is not flush with the east edge"
        }
        lappend banks [list [$box yMin] [$box yMax]]
        set east_column [$box xMin]
      }
      default {
        fail "unexpected macro $name ($master)"
      }
    }
  }
  set banks [lsort -integer -index 0 $banks]
  if {[llength $banks] != 2 || [lindex $banks 1 0] < [lindex $banks 0 1] ||
      [lindex $banks 1 0] - [lindex $banks 0 1] > round(0.2 * $dbu)} {
    fail "the data banks are not stacked"
  }

  # Keep-outs: no row and no cell within the halo of any SRAM
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  foreach inst $macros {
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    lassign $keepout left bottom right top
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $right && [$row_box xMax] > $left &&
          [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
        fail "row [$row getName] enters the keep-out of [$inst getName]"
        break
      }
    }
  }
  inform "SRAM keep-outs: $::env(MACRO_ROWS_HALO_X) um on the pin side, $::env(MACRO_ROWS_HALO_Y) um above and below"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Signal pins are M5 shapes on M5 tracks touching the south edge, between
# the SRAM columns, and two M5 pitches clear of the partition's M5 straps.
if {$level eq "tdf_slice"} {
  set m5_tracks [track_positions $block M5 x]
  set m5_pitch  [lindex $m5_tracks 2]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  set straps [lsort -unique -integer -index 0 $straps]

  set misplaced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      fail "pin $name has [llength $boxes] shapes"
      continue
    }
    set box    [lindex $boxes 0]
    set layer  [[$box getTechLayer] getName]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$name eq "clk"} {
      if {$layer ne "M6" ||
          abs($centre_x - ([$die xMin] + [$die xMax]) / 2) > $dbu / 2 ||
          abs($centre_y - ([$die yMin] + [$die yMax]) / 2) > $dbu / 2} {
        fail "clk is not an M6 pin at the centre"
      }
      continue
    }
    set near_strap 0
    foreach strap $straps {
      if {[$box xMax] + 2 * $m5_pitch > [lindex $strap 0] + $m5_pitch / 2 &&
          [$box xMin] - 2 * $m5_pitch < [lindex $strap 1] - $m5_pitch / 2} {
        set near_strap 1
      }
    }
    if {$layer ne "M5" || [$box yMin] != [$die yMin] || $near_strap ||
        ![on_track $centre_x $m5_tracks] ||
        [$box xMin] < $west_column || [$box xMax] > $east_column} {
      incr misplaced
      if {$misplaced <= 10} {
        puts "  $name on $layer at ([microns $block $centre_x], [microns $block $centre_y])"
      }
    }
  }
  if {$misplaced > 0} {
    fail "$misplaced signal pins are not on a free M5 track of the south edge between the SRAM columns"
  }
}

if {$level eq "tdf_top"} {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "tdf_slice"} {
      lappend partitions $inst
    }
  }
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions, expected four"
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set below [expr {[$box yMax] < $middle}]
    set expected [expr {$below ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "[$inst getName] has orientation [$inst getOrient], expected $expected"
    }
    dict lappend rows $below [list [$box xMin] [$box xMax]]
  }
  dict for {below spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set channel [microns $block [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
      inform "channel between partitions: $channel um"
      if {$channel > 12.0} {
        fail "channel of $channel um is wider than 12 um"
      }
    }
  }
  set sides {ingress_* west rst_n west scan_in* west egress_* east fill_* east scan_out* east clk north}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {pattern side} $sides {
      if {![string match $pattern $name]} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set edge [dict get {west xMin east xMax north yMax} $side]
          if {[$box $edge] != [$die $edge]} {
            fail "pin $name is not on the $side edge"
          }
        }
      }
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Each cell must lie within 30 um of a tap along both of its wells. A tap in
# the same row ties both, otherwise one in each neighbouring row is needed.
set reach [expr {30 * $dbu}]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[is_tap $inst]} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set untapped 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [is_tap $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [$box yMin]
  set covered {}
  foreach row_y [list $y [expr {$y - $row_height}] [expr {$y + $row_height}]] {
    set near 0
    if {[dict exists $taps $row_y]} {
      foreach tap_x [dict get $taps $row_y] {
        if {abs($tap_x - $x) <= $reach} {
          set near 1
          break
        }
      }
    }
    lappend covered $near
  }
  lassign $covered same below above
  if {!$same && !($below && $above)} {
    incr untapped
  }
}
inform "cells farther than 30 um from a tap: $untapped"
if {$untapped > 0} {
  fail "$untapped cells lie more than 30 um from a tap"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is walked back from its scan_out port to its scan_in port, from
# every SI pin to the QN pin or port that drives it, through the buffers and
# inverter pairs that placement repair may add. Every scan flip-flop must lie
# on exactly one chain.
proc chain_source {net} {
  while {1} {
    set bterms [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
    if {[llength $bterms] > 0} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return [list other $master]
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return [list none ""]
    }
  }
}

set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set expected_chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 0}]
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $expected_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or unconnected"
    continue
  }
  set length 0
  lassign [chain_source [$bterm getNet]] kind source
  while {$kind eq "flop"} {
    if {[dict exists $on_chain [$source getName]]} {
      fail "[$source getName] is on chain [dict get $on_chain [$source getName]] and chain $chain"
      break
    }
    dict set on_chain [$source getName] $chain
    incr length
    set net [[$source findITerm SI] getNet]
    if {$net eq "NULL"} {
      set kind open
      set source "SI of [$source getName]"
      break
    }
    lassign [chain_source $net] kind source
  }
  if {$kind ne "port" || $source ne "scan_in\[$chain\]"} {
    fail "chain $chain breaks after $length flip-flops (reached $kind $source)"
  }
  lappend lengths $length
}
inform "scan chains: $expected_chains, lengths [join $lengths {, }], [llength $scan_flops] scan flip-flops"
if {[dict size $on_chain] != [llength $scan_flops]} {
  fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flip-flops lie on no chain"
}

if {$failures == 0} {
  puts "PASS floorplan"
}
