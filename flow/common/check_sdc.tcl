# ============================================================================
# check_sdc.tcl  Committed mode SDC read on the placed netlist
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/load.tcl
load_stage $::env(RESULTS)/3_place.odb

set mode $::env(MODE)
set sdc  $::env(MODE_SDC)

# Every STA message between these markers fails the check in flow.mk.
puts "SDC read begin"
read_sdc $sdc
puts "SDC read end"

# OpenSTA passes no clock edge through an ICG whose test enable is held high,
# so in shift mode the registers behind a clock gate show up unconstrained.
# Those, and only those, are allowed there, because signoff times them.
proc gated_register {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Any other endpoint counts when every register in its fan-in is behind a
# clock gate, because its data then has no launching edge in OpenSTA either.
proc fanin_behind_clock_gate {pin_name} {
  if {[[ord::get_db_block] findBTerm $pin_name] ne "NULL"} {
    set endpoint [get_ports -quiet $pin_name]
  } else {
    set endpoint [get_pins -quiet $pin_name]
  }
  if {[llength $endpoint] == 0} {
    return 0
  }
  set startpoints [get_fanin -to $endpoint -startpoints_only -flat]
  set registers 0
  foreach start $startpoints {
    set name [get_full_name $start]
    if {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$start instance]]
    if {$inst eq "NULL" || ![gated_register $inst]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

proc behind_clock_gate {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin ne "NULL" && $pin ne ""} {
    set sta_inst [$pin instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst ne "NULL" && $inst ne "" && ![[$inst getMaster] isBlock] && [gated_register $inst]} {
      return 1
    }
  }
  return [fanin_behind_clock_gate $pin_name]
}

puts "SDC $mode: check_setup"
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
set gated 0
set other 0
foreach problem $problems {
  puts "  [lindex $problem 0]"
  if {[llength $problem] == 1} {
    incr other
  }
  foreach object [lrange $problem 1 end] {
    if {$mode eq "shift" && [string match "*unconstrained endpoints*" [lindex $problem 0]] &&
        [behind_clock_gate $object]} {
      incr gated
    } else {
      incr other
      if {$other <= 20} {
        puts "    $object"
      }
    }
  }
}
if {$other > 0} {
  puts "FAIL $mode: check_setup lists $other unconstrained or unclocked objects"
} elseif {$gated > 0} {
  puts "PASS $mode: check_setup is clean apart from $gated endpoints fed only by registers behind clock gates held open by scan_en"
} else {
  puts "PASS $mode: check_setup is clean"
}
