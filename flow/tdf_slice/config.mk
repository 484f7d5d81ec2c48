# ============================================================================
# config.mk  Partition tdf_slice flow settings
# ============================================================================

export DESIGN_NAME     = tdf_slice
export DESIGN_NICKNAME = tdf_slice

include $(PROJECT_ROOT)/flow/common/settings.mk

SLICE_FLOW = $(PROJECT_ROOT)/flow/tdf_slice

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.v)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.v))
export SDC_FILE      = $(WORK_HOME)/tdf_slice.flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is frozen at the width that outline.tcl derives from the
# synthesized area at RTL freeze.
export SLICE_WIDTH = 123.984

export PRE_FLOORPLAN_TCL   = $(SLICE_FLOW)/outline.tcl
export FOOTPRINT_TCL       = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl

# The SRAM pins all lie on one vertical edge, so only that side gets a
# keep-out, of 1.08 um. The columns fill the core's height, and the macro
# placer is given no vertical halo, since it checks that each fixed SRAM and
# its halo fit the core.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0
export MACRO_PLACE_HALO  = 1.08 0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Every DFFHQN becomes its SDFH twin before placement.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_replace.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells fill about a third of the rows between the SRAM columns. A target of
# 0.55 keeps the logic close to the SRAM pins and the south edge and leaves
# room for repair, clock and hold buffers.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Four chains, scan_in[i] to scan_out[i], stitched on the global placement
# before the resizer runs
export SCAN_CHAINS    = 4
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree starts at the clk pin in the middle of the outline. BUFx12f keeps
# the levels few, and the clock wires are estimated on M5.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/common/clock_tree.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC               = $(PROJECT_ROOT)/constraints/tdf_slice.func.sdc

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Flat timing of both levels reads hold inside a partition a few ps worse
# than the partition alone, so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 5

# The routed slew of a long net can come 14% above its global-route
# estimate, so repair_design aims 15% under the 320 ps limit.
export SLEW_MARGIN = 15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/report_corners.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/common/final_corners.tcl
