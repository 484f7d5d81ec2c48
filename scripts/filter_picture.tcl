# ============================================================================
# filter_picture.tcl  Shapes of the routed filter for its picture
# ============================================================================

# The partition's shapes are written once, in its own coordinates, and
# filter_picture.py places them by each instance's orientation.

proc open_block {path} {
  if {![file readable $path]} {
    puts stderr "cannot read $path"
    exit 1
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc microns {block box} {
  set dbu [$block getDbUnitsPerMicron]
  return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc skipped {master} {
  return [expr {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] \
    || [string match DECAP* [$master getName]]}]
}

proc write_cells {out block level} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "tdf_slice"} {
        puts $out "partition [$inst getName] [$inst getOrient] [microns $block [$inst getBBox]]"
      } else {
        puts $out "sram $level [$inst getName] [$master getName] [microns $block [$inst getBBox]]"
      }
    } elseif {![skipped $master]} {
      set kind [expr {[string match clkbuf_htree* [$inst getName]] ? "htree_cell" : "cell"}]
      puts $out "$kind $level [microns $block [$inst getBBox]]"
    }
  }
}

# Routed segments of one net on a class, vias left out
proc write_wires {out block net class} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set item   [odb::dbWirePathShape]
  set count  0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        continue
      }
      puts $out "$class [[$shape getTechLayer] getName] [microns $block [$shape getBox]]"
      incr count
    }
  }
  return $count
}

set out [open $::env(SHAPES) w]
puts $out "databases $::env(SLICE_ODB) $::env(TOP_ODB)"

# ----------------------------------------------------------------------------
# Partition, in its own coordinates
# ----------------------------------------------------------------------------

set slice [open_block $::env(SLICE_ODB)]
puts $out "slice_die [microns $slice [$slice getDieArea]]"
write_cells $out $slice slice

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

set top [open_block $::env(TOP_ODB)]
puts $out "die [microns $top [$top getDieArea]]"
write_cells $out $top top

# The H-tree is the clock port net, the trunk halves with their delay nets,
# and the two legs, as htree.tcl and the post-tree steps name them.
set htree_nets 0
set htree_wires 0
foreach net [$top getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name eq "clk" || [string match clk_trunk* $name] || [string match clk_leg_* $name] \
      || [string match clk_htree* $name]} {
    incr htree_nets
    incr htree_wires [write_wires $out $top $net htree]
  } else {
    write_wires $out $top $net wire
  }
}
close $out

puts "H-tree: $htree_nets nets, $htree_wires segments"
if {$htree_wires == 0} {
  puts stderr "no routed H-tree segment found in $::env(TOP_ODB)"
  exit 1
}
