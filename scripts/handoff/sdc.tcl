# ============================================================================
# sdc.tcl  Self-contained constraints of one mode
# ============================================================================

set level $::env(LEVEL)
set mode  $::env(MODE)
set out   $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Routed design at every corner
# ----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $out/${level}_$corner.spef
}

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The mode file sources the common file and the port budget helper. Once the
# tree is built, the helper propagates the clock and takes the register
# nearest the mean clock arrival at every corner as reference pin. write_sdc
# then resolves all of it into plain commands.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.$mode.sdc

set sdc_file $out/$level.$mode.sdc
write_sdc -no_timestamp -digits 3 $sdc_file

# The macro derates come once for each corner's copy of the SRAM library, so
# repeated lines are dropped. The mean arrivals that the port budgets count
# from are kept as comments.
set lines [list \
  "# $level constraints, $mode mode, written by scripts/handoff/sdc.tcl from" \
  "# constraints/$level.$mode.sdc on the routed database"]
foreach corner $corners {
  set arrival [mean_clock_arrival clk $corner]
  lappend lines [format "# Mean clock arrival at the registers, %-7s corner: %.1f ps" $corner $arrival]
}
set channel [open $sdc_file]
set seen {}
foreach line [split [string trimright [read $channel]] "\n"] {
  if {[regexp {^set_timing_derate} $line]} {
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
  }
  lappend lines $line
}
close $channel
set channel [open $sdc_file w]
puts $channel [join $lines "\n"]
close $channel
utl::info FLW 986 "Wrote the $mode constraints of $level."
