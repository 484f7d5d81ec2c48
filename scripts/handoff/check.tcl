# ============================================================================
# check.tcl  Read-back checks of the hand-off views
# ============================================================================

set level $::env(LEVEL)
set view  $::env(VIEW)
set file  $::env(VIEW_FILE)
set out   $::env(HANDOFF_DIR)

proc fail {message} {
  puts "FAIL $::view [file tail $::file]: $message"
  exit 1
}

proc difference {pins ports} {
  set only_pins  [lmap name $pins  {expr {$name in $ports ? [continue] : $name}}]
  set only_ports [lmap name $ports {expr {$name in $pins ? [continue] : $name}}]
  return "only in the view [lrange $only_pins 0 4], only in the netlist [lrange $only_ports 0 4]"
}

# ----------------------------------------------------------------------------
# Final netlist
# ----------------------------------------------------------------------------

# The abstract is read by OpenROAD with the kit's LEF, the other views by
# OpenSTA on the final netlist at one corner.
if {$view eq "lef"} {
  source $::env(PLATFORM_TCL)
  foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) $file] {
    read_lef $lef
  }
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_verilog $out/$level.v
link_design $level

set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
set ports [lsort $ports]

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

switch $view {

  lef {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
      fail "no macro $level"
    }
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set shapes 0
      foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
      }
      if {!$shapes} {
        fail "pin [$mterm getName] has no shape"
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict set supplies [$mterm getName] [[$box getTechLayer] getName] 1
          }
        }
      } else {
        lappend pins [$mterm getName]
      }
    }
    if {[lsort $pins] ne $ports} {
      fail "signal pins differ from the netlist's ports: [difference $pins $ports]"
    }
    set supply_layer [dict get {tdf_slice M6 tdf_top M9} $level]
    foreach net_name {VDD VSS} {
      if {![dict exists $supplies $net_name] || [dict keys [dict get $supplies $net_name]] ne $supply_layer} {
        fail "supply pin $net_name is not on $supply_layer alone"
      }
    }

    # Open share of each routing layer over the outline
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set closed {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      dict incr closed [$layer getName] [expr {[$box getDX] * [$box getDY]}]
    }
    set shares {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING" || ![regexp {^M\d$} [$layer getName]]} continue
      set taken [expr {[dict exists $closed [$layer getName]] ? [dict get $closed [$layer getName]] : 0}]
      lappend shares [format "%s %.0f%%" [$layer getName] [expr {100.0 * (1 - $taken / $area)}]]
    }
    puts "INFO $level abstract [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength $pins] signal pins, supply pins on $supply_layer"
    puts "INFO open routing share: [join $shares {, }]"
  }

  liberty {
    read_liberty $file
    set cell [get_lib_cells */$level]
    if {[llength $cell] != 1} {
      fail "no single cell $level"
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin is_bus]} {
        lappend pins [get_name $pin]
      }
    }
    if {[lsort $pins] ne $ports} {
      fail "pins differ from the netlist's ports: [difference $pins $ports]"
    }

    # OpenSTA keeps no supply pins, so they are read from the text.
    set channel [open $file]
    set supplies {}
    foreach {group name} [regexp -all -inline -- {pg_pin\("([A-Z]+)"\)} [read $channel]] {
      lappend supplies $name
    }
    close $channel
    if {[lsort $supplies] ne {VDD VSS}} {
      fail "supply pins are '$supplies', expected VDD and VSS"
    }
    puts "INFO $level [get_full_name $cell]: [llength $pins] pins as the netlist, supply pins [lsort $supplies]"
  }

  spef {
    read_spef $file
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $report -> count names partial]} {
      fail "unreadable annotation report"
    }
    if {$partial} {
      fail "$partial partially annotated drivers"
    }

    # A driver whose net reaches no other pin has no wire to extract: the
    # unread fill response bits and the outputs of the clock tree's dummy
    # loads. Any other unannotated driver fails.
    set loadless 0
    foreach name $names {
      if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        fail "driver $name is not annotated"
      }
      incr loadless
    }
    if {$loadless != $count} {
      fail "$count unannotated drivers, $loadless of them read"
    }
    puts "INFO $level: [llength [get_nets *]] nets, every driver annotated but $loadless without a load"
  }

  sdc {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} error]
    set report [sta::redirect_string_end]
    puts $report
    if {$failed} {
      fail $error
    }
    if {[regexp -line {^.*(Warning|Error).*$} $report line]} {
      fail "read with a warning: $line"
    }
    puts "INFO $level: clock [get_name [all_clocks]], [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
  }

  default {
    fail "unknown view"
  }
}
puts "PASS $view [file tail $file]"
