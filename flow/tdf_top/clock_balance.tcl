# ============================================================================
# clock_balance.tcl  Spine latency groups, delay chains and leaf repair
# ============================================================================

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins below a net, through buffers but not through gates.
# The builder's dummy loads, whose outputs drive nothing, are left out.
proc tree_sinks {net} {
  set sinks   {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs [$pin getNet]
        }
      }
      if {[string match BUF* $master]} {
        lappend pending {*}$outputs
      } elseif {[llength $outputs] > 0 || [string match SDF* $master] || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets of one tree below a net, through its buffers
proc tree_nets {net} {
  set nets    {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend pending [$pin getNet]
        }
      }
    }
  }
  return $nets
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[string match SDF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]}]
}

proc manhattan {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] found xa ya
  lassign [$iterm_b getAvgXY] found xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# ----------------------------------------------------------------------------
# Stray sinks
# ----------------------------------------------------------------------------

# The builder's capacity-bound sink clustering can hang a register or a clock
# gate on a leaf buffer far across the spine (143 um and 60 ps late on one
# gated bank) while a leaf of the same tree sits beside it. Each sink further
# than the limit from its driver moves to the nearest net of its own tree
# that already drives sinks.
proc reattach_strays {root limit} {
  set leaves {}
  foreach net [tree_nets $root] {
    set sinks [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_clock_sink $iterm]} continue
      set iterm
    }]
    if {[llength $sinks] > 0} {
      lappend leaves [list $net [net_driver $net] $sinks]
    }
  }
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks
    foreach sink $sinks {
      set distance [manhattan $sink $driver]
      if {$distance <= $limit} continue
      set nearest NULL
      foreach other $leaves {
        set other_distance [manhattan $sink [lindex $other 1]]
        if {$other_distance < $distance} {
          set distance $other_distance
          set nearest  [lindex $other 0]
        }
      }
      if {$nearest eq "NULL"} continue
      $sink disconnect
      $sink connect $nearest
      incr moved
      utl::info FLW 958 [format "%s moved from %s to %s, %.1f um from its driver." [pin_name $sink] \
        [$net getName] [$nearest getName] [to_um $distance]]
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Latency groups
# ----------------------------------------------------------------------------

# The free registers form one group entered at the free head, and each clock
# gate with its registers forms one entered at the gate's clock pin.
proc latency_groups {} {
  set block  [ord::get_db_block]
  set groups [dict create]
  set free   [tree_sinks [$block findNet clk_spine_free]]
  dict set groups free [list [[$block findInst clkbuf_spine_free] findITerm A] $free]
  foreach gate [tree_sinks [$block findNet clk_spine_gates]] {
    set inst [$gate getInst]
    dict set groups [$inst getName] [list $gate [tree_sinks [[$inst findITerm GCLK] getNet]]]
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Partition latency from its timing view
# ----------------------------------------------------------------------------

# The view gives the earliest and latest register of the partition behind
# its clock pin as min_clock_tree_path and max_clock_tree_path.
proc partition_latency {libraries} {
  set view ""
  foreach library $libraries {
    if {[string match *tdf_slice* [file tail $library]]} {
      set view $library
    }
  }
  if {$view eq ""} {
    utl::error FLW 957 "No timing view of tdf_slice among the libraries."
  }
  set channel [open $view]
  set lines [split [read $channel] "\n"]
  close $channel
  set latency [dict create]
  set kind ""
  foreach line $lines {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> found]} {
      set kind $found
    } elseif {$kind ne "" && [regexp {values\s*\(\s*"([0-9.]+)"} $line -> value]} {
      dict set latency $kind $value
      set kind ""
    }
  }
  foreach kind {min max} {
    if {![dict exists $latency $kind]} {
      utl::error FLW 952 "The view $view has no $kind clock tree path, so the spine cannot be matched to it."
    }
  }
  return [list [dict get $latency min] [dict get $latency max]]
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# Delay chains are strings of small buffers, which scale from the slow to the
# fast corner as the partition's own buffer tree does. The HB delay cells
# would save cells but leave slow edges at the gate clock pins.
set ::delay_cell  BUFx2_ASAP7_75t_L
set ::delay_count 0

# A chain ahead of several pins is placed at their centre.
proc insert_delay {iterms count buffer_name net_name} {
  set pins  {}
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lappend pins {*}[get_pins [pin_name $iterm]]
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [to_um [expr {$x_sum / [llength $iterms]}]]
  set y [to_um [expr {$y_sum / [llength $iterms]}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $::delay_cell -load_pins $pins \
      -buffer_name $buffer_name -net_name $net_name -location [list $x $y]
    incr ::delay_count
  }
}

# Mean latency of every group and of the partition taps
proc measure {taps estimate} {
  estimate_parasitics $estimate
  set groups [latency_groups]
  set means  [dict create]
  dict for {name group} $groups {
    dict set means $name [mean_arrival [lindex $group 1]]
  }
  return [list $groups $means [mean_arrival $taps]]
}

proc partition_taps {} {
  return [lmap inst [instances_of tdf_slice] {$inst findITerm clk}]
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------

# Clock pins of the registers that capture from a data input or launch to a
# data output, by the net that clocks them. Scan ports are quiet in the
# functional mode and are left out.
proc port_registers {} {
  set inputs  {}
  set outputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ne "clk" && ![string match scan_* $name]} {
      lappend inputs $port
    }
  }
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }

  # Paths are read to names first, since the timer frees them on the next
  # query.
  set pin_names {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend pin_names [get_full_name [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 50 -unique_paths_to_endpoint] {
    lappend pin_names [get_full_name [get_property $path startpoint]]
  }

  set by_net [dict create]
  set seen   {}
  foreach pin_name [lsort -unique $pin_names] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$inst getName] in $seen} continue
    lappend seen [$inst getName]
    set clock_pin [$inst findITerm CLK]
    dict lappend by_net [[$clock_pin getNet] getName] $clock_pin
  }
  return $by_net
}

# ----------------------------------------------------------------------------
# Leaf repair
# ----------------------------------------------------------------------------

set ::clock_sizes {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                   BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::split_count 0

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins [pin_name $iterm]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Leaf nets: clock nets driven by a buffer that clock registers directly
proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# The driver of every leaf net whose registers see more than the limit at
# the slow corner is raised a size at a time while that lowers the slew.
# The wires stay as they are, so the estimate holds across the swaps.
# Returns the leaf nets still over the limit.
proc size_leaf_drivers {limit} {
  estimate_parasitics -placement
  set over {}
  foreach net [leaf_nets] {
    set slew [worst_load_slew $net]
    if {$slew <= $limit} continue
    set inst [[net_driver $net] getInst]
    if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
      lappend over $net
      continue
    }
    set index [lsearch -exact $::clock_sizes [[$inst getMaster] getName]]
    while {$index >= 0 && $index < [llength $::clock_sizes] - 1 && $slew > $limit} {
      set previous [$inst getMaster]
      incr index
      $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_sizes $index]]
      set resized [worst_load_slew $net]
      if {$resized >= $slew} {
        $inst swapMaster $previous
        break
      }
      set slew $resized
    }
    if {$slew > $limit} {
      lappend over $net
    }
  }
  return $over
}

proc centre {iterms} {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  return [list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]]
}

proc place_at_centre {inst iterms} {
  lassign [centre $iterms] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A leaf whose slew the driver's size cannot mend has its wire shortened.
# Registers further than the radius from the centre of the leaf's registers
# get a buffer of their own beside them, fed from the leaf's own input net,
# so that they stay at the leaf's level. The leaf driver then moves to the
# centre of the registers left to it.
proc split_leaf {net radius} {
  set block  [ord::get_db_block]
  set driver [net_driver $net]
  set inst   [$driver getInst]
  set sinks  [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  lassign [centre $sinks] x y
  set far  {}
  set near {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) > $radius} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  if {[llength $near] == 0} {
    set near $far
    set far  {}
  }
  if {[llength $far] > 0} {
    incr ::split_count
    set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$::split_count]
    set split  [odb::dbNet_create $block clknet_split_$::split_count]
    $split setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $split
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $split
    }
    place_at_centre $buffer $far
  }
  place_at_centre $inst $near
  utl::info FLW 963 [format "%s: %d loads moved to a buffer of their own, driver moved to the centre of the other %d." \
    [$net getName] [llength $far] [llength $near]]
}

proc repair_leaves {limit radius} {
  set over [size_leaf_drivers $limit]
  if {[llength $over] == 0} {
    return {}
  }
  foreach net $over {
    if {[[[net_driver $net] getInst] getPlacementStatus] ni {LOCKED FIRM COVER}} {
      split_leaf $net $radius
    }
  }
  return [size_leaf_drivers $limit]
}
