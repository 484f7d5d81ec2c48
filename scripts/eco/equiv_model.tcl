# ============================================================================
# equiv_model.tcl  Register-cut model of one tdf_top netlist
# ============================================================================
#
#   yosys -c scripts/eco/equiv_model.tcl -- NETLIST OUT_BLIF

lassign $argv netlist blif
set root [file normalize [file join [file dirname [info script]] .. ..]]
set work [file dirname $blif]
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
} else {
  set flow_home /opt/orfs/flow
}
set libraries [file join $flow_home platforms asap7 lib NLDM]

proc listing {selection} {
  set text [yosys tee -q -s result.string select -list {*}$selection]
  set names {}
  foreach line [split $text "\n"] {
    if {$line ne ""} {
      lappend names [string range $line [string length tdf_top/] end]
    }
  }
  return $names
}

proc model_error {message} {
  puts "EQUIV MODEL ERROR: $message"
  exit 1
}

# Slow-corner Liberty of each flavour
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain [file join $libraries asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]]
    if {[llength $files] != 1} {
      model_error "no single $group $flavour SS Liberty file in $libraries"
    }
    lappend cell_libraries [lindex $files 0]
  }
}

# Cell functions
# Each cell is first read as a black box and then given its Liberty function.
# A cell without a function (the clock gates, whose output is a state table)
# stays a black box, and the check after flattening catches any but the gates.
foreach library $cell_libraries {
  yosys read_liberty -lib -ignore_redef $library
}
foreach library $cell_libraries {
  yosys read_liberty -overwrite -ignore_miss_func $library
}

# Macros and partitions
yosys read_liberty -lib [file join $libraries fakeram_256x64.lib]
yosys read_liberty -lib [file join $libraries fakeregfile_64x64.lib]
yosys read_verilog -lib [file join $root rtl slice tdf_slice.v]

# Register cut cell
set stub [open [file join $work equiv_state.v] w]
puts $stub "(* blackbox *) module equiv_state (input D, input C, output Q); endmodule"
close $stub
yosys read_verilog -lib [file join $work equiv_state.v]

# Netlist
yosys read_verilog $netlist
yosys delete tdf_top/t:TAPCELL* tdf_top/t:FILLER* tdf_top/t:DECAP*
yosys hierarchy -check -top tdf_top

# The cell models are cleaned before flattening, because a flop model carries
# a second register for its unused IQNN pin. The top is not cleaned here, so
# registers without fanout are kept and compared.
yosys opt_clean =* =A:top %d

yosys flatten
yosys cd tdf_top
yosys delete {t:$scopeinfo}

# Cell coverage
# Left after flattening may be plain gates, rising-edge flops and the black
# boxes named here. Anything else means a cell without a usable model.
set allowed {t:ICGx* t:fakeram_* t:fakeregfile_* t:tdf_slice t:$_DFF_P_}
foreach gate {NOT BUF AND NAND OR NOR XOR XNOR ANDNOT ORNOT MUX} {
  lappend allowed "t:\$_${gate}_"
}
set selection {c:*}
foreach pattern $allowed {
  lappend selection $pattern %d
}
set unknown [listing $selection]
if {[llength $unknown] > 0} {
  puts [yosys tee -q -s result.string stat {*}$selection]
  model_error "[llength $unknown] cells without a logic model, such as [lrange $unknown 0 4]"
}

# Scan off
# Both models lose the scan_en port, so the input sets still match.
yosys delete -port scan_en scan_out
yosys connect -nounset -set scan_en 1'b0

# Register cut
# A flattened flop is named $flatten\INSTANCE.$auto$liberty..., where
# INSTANCE carries the yosys mapping suffix ($_DFF_P_, $_SDFFE_PN0P_ and the
# like). expose skips cells with private names, so each flop takes back its
# instance name first.
set registers {}
foreach cell [listing {t:$_DFF_P_}] {
  if {![regexp {^\$flatten\\(.+)\.\$auto\$liberty\.cc:[0-9]+:create_ff\$[0-9]+$} $cell -> instance]} {
    model_error "register $cell does not come from a flop cell"
  }
  yosys rename $cell "\\$instance"
  lappend registers $instance
}
yosys chtype -set {\equiv_state} {t:$_DFF_P_}
yosys expose -evert -sep / t:equiv_state t:ICGx* t:fakeram_* t:fakeregfile_* t:tdf_slice

# Register names
# A register becomes input REG/Q (its state, IQN of the cell) and outputs
# REG/D (next state) and REG/C (clock pin). Black-box pins keep INSTANCE/PIN.
# Two registers that strip to the same name make rename fail.
foreach instance $registers {
  regsub {\$_[A-Z]*DFF[A-Z]*_[PN01]+_$} $instance {} register
  foreach pin {D C Q} {
    yosys rename "\\$instance/$pin" "\\$register/$pin"
  }
}

# Model
yosys opt_clean -purge
yosys check -assert
yosys cd ..
yosys write_blif $blif
puts "EQUIV MODEL registers=[llength $registers]"
