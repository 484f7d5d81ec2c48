# ============================================================================
# check_place.tcl  Macro legality, placement and supply connections
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/load.tcl
load_stage $::env(RESULTS)/3_place.odb

set block    [ord::get_db_block]
set die      [$block getDieArea]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# In ASAP7 the manufacturing grid is one database unit, so no origin can be
# off it. A macro is judged by its signal pins instead, each of which must be
# centred on a track of its layer.
proc off_track_pins {inst} {
  set block [$inst getBlock]
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid  [$block findTrackGrid $layer]
    set box   [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre   [expr {([$box yMin] + [$box yMax]) / 2}]
      set patterns [$grid getNumGridPatternsY]
    } else {
      set centre   [expr {([$box xMin] + [$box xMax]) / 2}]
      set patterns [$grid getNumGridPatternsX]
    }
    set on_track 0
    for {set index 0} {$index < $patterns} {incr index} {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY $index] origin tracks step
      } else {
        lassign [$grid getGridPatternX $index] origin tracks step
      }
      set offset [expr {$centre - $origin}]
      if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $tracks} {
        set on_track 1
      }
    }
    if {!$on_track} {
      incr count
    }
  }
  return $count
}

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  fail "no macro found"
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  set off_track [off_track_pins $inst]
  if {$off_track > 0} {
    fail "$name has $off_track signal pins off the tracks of their layer"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
}

# check_placement raises an error, not a count, when it finds a violation.
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 0} {
  fail "$loose supply pins are not connected to a supply net"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "check_power_grid [$net getName]: $message"
  }
}

if {$failures == 0} {
  puts "PASS place: [llength $macros] macros legal, placement clean, supplies connected"
} else {
  puts "FAIL place: $failures checks failed"
}
