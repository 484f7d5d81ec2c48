# ============================================================================
# liberty.tcl  Timing model of one level at one corner
# ============================================================================

set level  $::env(LEVEL)
set corner $::env(CORNER)
set out    $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Routed design at one corner
# ----------------------------------------------------------------------------

# With several corners loaded, every model would get the slow delays, so each
# session reads one corner.
source $::env(PLATFORM_TCL)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS)/6_final.odb
read_spef $out/${level}_$corner.spef

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------

# write_timing_model folds the clock port's driving cell into every arc, and
# the integrator applies derates to the model's arcs again. The model is
# therefore written from the functional hand-off SDC without the clock's
# driving cell and without derates.
set channel [open $out/$level.func.sdc]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
foreach line $lines {
  if {[regexp {^\s*set_timing_derate\M} $line]} continue
  if {[regexp {^\s*set_driving_cell\M.*\[get_ports \{?clk\}?\]\s*$} $line]} continue
  lappend kept $line
}
set model_sdc $out/logs/${level}_$corner.model.sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set lib_file $out/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_file

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

# The model lists VDD and VSS as plain inputs. They become pg_pin groups on
# the library's voltage map, as in the cell libraries.
set channel [open $lib_file]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  utl::error FLW 988 "No nominal voltage in the $corner model."
}
regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);" text
foreach {net_name type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$net_name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set group "pg_pin(\"$net_name\") {\n      voltage_name : $net_name;\n      pg_type : $type;\n    }"
  if {![regsub $pattern $text $group text]} {
    utl::error FLW 989 "No $net_name pin in the $corner model."
  }
}
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
utl::info FLW 987 "Wrote the $corner timing model of $level."
