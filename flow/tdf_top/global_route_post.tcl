# ============================================================================
# global_route_post.tcl  Tap latency and slew repair on global routes
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tap latency
# ----------------------------------------------------------------------------

# The trunk and legs run on M7 and M6, which the placement estimate of the
# tree step takes as M5, so the taps come out earlier on the global routes
# than the spine was matched to. The spine registers and the partition
# registers are compared again here, underated at the slow corner, and the
# later side gets equal delay chains: the taps ahead of both channel
# drivers, or the spine ahead of both of its heads.
unset_timing_derate
set taps      [partition_taps]
set latency   [partition_latency $::env(SLOW_LIB_FILES)]
set view_mean [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
set unit      20.0
set tolerance 6.0

for {set pass 0} {$pass < 3} {incr pass} {
  lassign [measure $taps -global_routing] groups means tap_arrival
  set registers {}
  dict for {name group} $groups {
    lappend registers {*}[lindex $group 1]
  }
  set spine  [mean_arrival $registers]
  set offset [expr {$spine - $tap_arrival - $view_mean}]
  utl::info FLW 962 [format "Spine registers at %.1f ps, partition registers at %.1f ps." \
    $spine [expr {$tap_arrival + $view_mean}]]
  set count [expr {round(abs($offset) / $unit)}]
  if {abs($offset) <= $tolerance || $count == 0} break

  if {$offset > 0} {
    foreach side {north south} {
      insert_delay [[$block findInst clkbuf_htree_$side] findITerm A] $count \
        clkbuf_htree_${side}_delay clk_trunk_$side
    }
  } else {
    foreach head {free gates} {
      insert_delay [[$block findInst clkbuf_spine_$head] findITerm A] $count \
        clkdelay_spine clk_delay_spine
    }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

set ::clock_tree_built 1
source $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# Slew repair
# ----------------------------------------------------------------------------

# The rerouting after the first repair puts some long nets to partition pins
# back over the slew limit (the scan chains that pass through, fill response
# bits to the west partitions). A second pass with a wire length limit
# buffers them on their global routes. Extracted slew came out up to 9%
# above the global-route estimate at FF on a 116-load net in the fill unit
# (run R8: 0.348 ns against the 0.32 ns limit), so the repair aims 15% below
# the limit.
estimate_parasitics -global_routing
repair_design -max_wire_length 100 -slew_margin 15 -verbose

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set delay_cells [get_lib_cells */HB*_ASAP7_75t_*]
set_dont_use $delay_cells
repair_timing_helper -setup
unset_dont_use $delay_cells
repair_timing_helper -hold

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_tap_repair.rpt

# The new routes of the hold buffers left spine scan paths under the margin
# again (run R3: -4.9 ps at FF on QN to SI between two clock-gate groups),
# so hold is repaired once more on them.
estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -digits 1
source $::env(PROJECT_ROOT)/flow/common/report_corners.tcl
write_guides $::env(RESULTS_DIR)/route.guide
