# ============================================================================
# flow.mk  ORFS runs of one level into build/flow
# ============================================================================

SHELL        := /bin/bash
LEVEL        ?= tdf_slice
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
# Every stage runs at this thread count, so that a run repeats exactly.
override NUM_CORES := 8
OPENROAD     ?= openroad

WORK    ?= $(PROJECT_ROOT)/build/flow/$(LEVEL)
RESULTS := $(WORK)/results/asap7/$(LEVEL)/base
REPORTS := $(WORK)/reports/asap7/$(LEVEL)/base
OBJECTS := $(WORK)/objects/asap7/$(LEVEL)/base
CHECKS  := $(WORK)/checks
VIEWS   ?= $(PROJECT_ROOT)/build/views

COMMON  := $(PROJECT_ROOT)/flow/common
SDC     := $(wildcard $(PROJECT_ROOT)/constraints/$(LEVEL).*.sdc)
MODES   := func shift

# The platform's own list is restated because a command-line value replaces
# it. DFFHQx4 is added so that every flop maps to DFFHQN, which has a scan
# twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# From the clock tree on, the HB delay cells are freed for hold repair and
# the SDFH scan flops may be resized. The platform's *xp* pattern would bar
# the HB cells, so it is written out by cell family. Placement keeps the HB
# cells barred, because buffer_ports would take them as port buffers.
DONT_USE_CTS := *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLERxp*_ASAP7* \
                HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7* \
                NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* XNOR2xp*_ASAP7* \
                XOR2xp*_ASAP7* SDFL* ICG* DFFHQx4*

ORFS_BASE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
              PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$(WORK) \
              NUM_CORES=$(NUM_CORES)
ORFS       = $(ORFS_BASE) DONT_USE_CELLS='$(DONT_USE)'
ORFS_LATE  = $(ORFS_BASE) DONT_USE_CELLS='$(DONT_USE_CTS)'

CHECK_ENV = PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=$(LEVEL) RESULTS=$(RESULTS) OBJECTS=$(OBJECTS)
RUN_CHECK = cd $(PROJECT_ROOT) && $(CHECK_ENV) $(OPENROAD) -no_init -no_splash -exit

.PHONY: synth floorplan place cts grt route final eco gds views ci check-place \
        check-place-selftest check-floorplan check-floorplan-selftest report-place placed-odb \
        synth-netlist scan-sim scan-sim-selftest clean-floorplan clean-place \
        clean-cts clean-route clean

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

# ORFS copies its SDC into the results folder, where the mode file could not
# find the common file beside it, so the flow reads a one-line stub instead.
$(WORK)/$(LEVEL).flow.sdc: $(SDC)
	mkdir -p $(WORK)
	echo "source $(PROJECT_ROOT)/constraints/$(LEVEL).func.sdc" > $@

# The top's synthesized database keeps the partition abstract that was read
# with it, so it is written again whenever the abstract is newer.
synth: $(WORK)/$(LEVEL).flow.sdc
	if [ "$(LEVEL)" = tdf_top ] && [ $(VIEWS)/tdf_slice.lef -nt $(RESULTS)/1_synth.odb ]; then \
	  rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc; \
	fi
	$(ORFS) synth
	@grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | tail -2

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS_LATE) cts

# Global route alone, to judge congestion and timing before detailed routing
grt: cts
	$(ORFS_LATE) grt

route: grt
	$(ORFS_LATE) route

# Final report, extraction and GDS. The fakeram views have no layout, so the
# GDS keeps them as empty cells.
final: route
	$(ORFS_LATE) finish

gds: $(FINAL_STAGE)

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# The top's last violations are repaired on its routed database
# (flow/tdf_top/eco.tcl) into the flow variant eco, whose 6_final.* are the
# top's final results. The ECO times the port budgets from the mean clock
# arrival of the whole filter, which a flat session of both routed levels
# measures at SS and FF first. The partition ends at the flow's final stage.
ECO_RESULTS := $(WORK)/results/asap7/$(LEVEL)/eco
ECO_REPORTS := $(WORK)/reports/asap7/$(LEVEL)/eco
ECO_LOGS    := $(WORK)/logs/asap7/$(LEVEL)/eco
ECO_SETUP_MARGIN := 10

ifeq ($(LEVEL),tdf_top)
FINAL_STAGE   := eco
FINAL_RESULTS := $(ECO_RESULTS)
else
FINAL_STAGE   := final
FINAL_RESULTS := $(RESULTS)
endif

SLICE_ROUTED := $(PROJECT_ROOT)/build/flow/tdf_slice/results/asap7/tdf_slice/base
OWN_LIBERTY  := $(PROJECT_ROOT)/build/own/liberty
ECO_SCRIPTS  := $(PROJECT_ROOT)/flow/tdf_top/eco.tcl $(PROJECT_ROOT)/flow/tdf_top/global_route.tcl \
                $(COMMON)/load.tcl $(SDC)
REFERENCE_SCRIPTS := $(PROJECT_ROOT)/flow/tdf_top/eco_reference.tcl \
                     $(PROJECT_ROOT)/scripts/signoff/flat_load.tcl $(PROJECT_ROOT)/scripts/signoff/common.tcl

eco: final
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/flow/flow.mk LEVEL=$(LEVEL) $(ECO_RESULTS)/6_final.odb

$(ECO_REPORTS)/reference.txt: $(RESULTS)/6_final.odb $(SLICE_ROUTED)/6_final.odb $(REFERENCE_SCRIPTS) $(SDC)
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/scripts/signoff/signoff.mk liberty
	for scope in flat top; do \
	  for corner in SS FF; do \
	    view=$(VIEWS)/tdf_slice_$$([ $$corner = SS ] && echo slow || echo fast).lib; \
	    ( cd $(PROJECT_ROOT) && PROJECT_ROOT=$(PROJECT_ROOT) SCOPE=$$scope CORNER=$$corner MODE=func \
	      KIT_LIBERTY=$(FLOW_HOME)/platforms/asap7/lib/NLDM SEQ_LIBERTY=$(OWN_LIBERTY) \
	      TOP_NETLIST=$(RESULTS)/6_final.v TOP_SPEF=$(RESULTS)/6_final.spef SLICE_VIEW=$$view \
	      SLICE_NETLIST=$(SLICE_ROUTED)/6_final.v SLICE_SPEF=$(SLICE_ROUTED)/6_final.spef \
	      sta -no_init -no_splash -exit flow/tdf_top/eco_reference.tcl > $(ECO_LOGS)/reference_$${scope}_$$corner.log 2>&1 ) & \
	  done; \
	done; \
	wait
	cat $(ECO_LOGS)/reference_*.log | grep "^REFERENCE " > $@.new || true
	test $$(grep -c "^REFERENCE " $@.new) -eq 4 || { tail -5 $(ECO_LOGS)/reference_*.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_REPORTS)/reference.txt $(RESULTS)/6_final.odb $(ECO_SCRIPTS) $(OBJECTS)/vars.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cd $(PROJECT_ROOT) && $(CHECK_ENV) FLOW_HOME=$(FLOW_HOME) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	  ECO_DONT_USE='$(DONT_USE_CTS)' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  ECO_REFERENCE=$(ECO_REPORTS)/reference.txt \
	  $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/flow/tdf_top/eco.tcl \
	  > $(ECO_LOGS)/6_0_eco.log 2>&1 || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep -E "^ECO |FLW-097" $(ECO_LOGS)/6_0_eco.log

# The flow's own final report and GDS steps, on the ECO database
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_LATE) FLOW_VARIANT=eco do-6_report do-gds
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	test -s $(ECO_RESULTS)/6_final.gds

clean-floorplan:
	$(ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish

clean-place:
	$(ORFS) clean_place clean_cts clean_route clean_finish

clean-cts:
	$(ORFS_LATE) clean_cts clean_route clean_finish

clean-route:
	$(ORFS_LATE) clean_route clean_finish

clean:
	rm -rf $(WORK)

placed-odb:
	@echo $(RESULTS)/3_place.odb

synth-netlist:
	@echo $(RESULTS)/1_2_yosys.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

ci: place check-place check-floorplan

# The flow's own settings, as ORFS resolves them, for the check scripts
$(OBJECTS)/vars.tcl: $(PROJECT_ROOT)/flow/$(LEVEL)/config.mk $(COMMON)/settings.mk
	$(ORFS) vars

# One mode's SDC on the placed netlist: $(1) mode, $(2) SDC file, $(3) log.
# Any STA message while the SDC is read names an object that the netlist
# lacks, so it fails the check.
check_sdc = $(CHECK_ENV) MODE=$(1) MODE_SDC=$(2) $(OPENROAD) -no_init -no_splash -exit $(COMMON)/check_sdc.tcl \
              > $(3) 2>&1 || { tail $(3); exit 1; }; \
            grep -E "^(SDC|PASS|FAIL)" $(3); \
            if sed -n '/^SDC read begin/,/^SDC read end/p' $(3) | grep -E "(WARNING|ERROR) STA-"; then \
              echo "FAIL $(1): the SDC names something that the netlist lacks"; exit 1; \
            fi; \
            grep -q "^PASS $(1)" $(3) || exit 1

# A constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply fails the build. The placement session runs
# beside the two SDC sessions.
check-place: $(OBJECTS)/vars.tcl
	mkdir -p $(CHECKS)
	$(RUN_CHECK) $(COMMON)/check_place.tcl > $(CHECKS)/place.log 2>&1 & place=$$!; \
	( for mode in $(MODES); do \
	    $(call check_sdc,$$mode,$(PROJECT_ROOT)/constraints/$(LEVEL).$$mode.sdc,$(CHECKS)/sdc_$$mode.log); \
	  done ); sdc=$$?; \
	wait $$place || { tail $(CHECKS)/place.log; exit 1; }; \
	exit $$sdc
	grep -E "^(PASS|FAIL)" $(CHECKS)/place.log
	grep -q "^PASS place" $(CHECKS)/place.log

# The same checks must fail, for each reason, on two copies of the placed
# database (one with a standard cell's VDD pin cut, a standard cell unplaced
# and a floating VSS shape, one with the tag array off its M4 tracks and a
# data bank moved onto the other and no longer fixed) and on two copies of
# the functional SDC (one naming a port that the netlist lacks, one without
# the output delays of dispatch_credit). The four sessions run side by side.
PLACE_SELFTEST := $(CHECKS)/place_selftest
SDC_PREFIX     := $(PROJECT_ROOT)/constraints/$(LEVEL)

check-place-selftest: $(OBJECTS)/vars.tcl
	rm -rf $(PLACE_SELFTEST)
	mkdir -p $(PLACE_SELFTEST)/stale $(PLACE_SELFTEST)/unconstrained
	$(CHECK_ENV) SELFTEST=$(PLACE_SELFTEST) $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_place_fault.tcl
	sed 's/fill_rsp_error fill_rsp_data/fill_rsp_error fill_rsp_parity fill_rsp_data/' $(SDC_PREFIX).common.sdc \
	  > $(PLACE_SELFTEST)/stale/$(LEVEL).common.sdc
	sed '/get_ports dispatch_credit\]/d' $(SDC_PREFIX).common.sdc > $(PLACE_SELFTEST)/unconstrained/$(LEVEL).common.sdc
	for copy in stale unconstrained; do \
	  ! cmp -s $(SDC_PREFIX).common.sdc $(PLACE_SELFTEST)/$$copy/$(LEVEL).common.sdc || exit 1; \
	  cp $(SDC_PREFIX).func.sdc $(PLACE_SELFTEST)/$$copy/; \
	done
	for copy in cells macros; do \
	  $(CHECK_ENV) RESULTS=$(PLACE_SELFTEST)/$$copy $(OPENROAD) -no_init -no_splash -exit $(COMMON)/check_place.tcl \
	    > $(PLACE_SELFTEST)/$$copy.log 2>&1 & \
	done; \
	for copy in stale unconstrained; do \
	  ( $(call check_sdc,func,$(PLACE_SELFTEST)/$$copy/$(LEVEL).func.sdc,$(PLACE_SELFTEST)/$$copy/sdc.log) ) \
	    > $(PLACE_SELFTEST)/$$copy.log 2>&1 & \
	done; \
	wait
	grep "^FAIL" $(PLACE_SELFTEST)/*.log
	grep -q "^FAIL place: " $(PLACE_SELFTEST)/cells.log
	grep -q "^FAIL place: " $(PLACE_SELFTEST)/macros.log
	grep -q "^FAIL 1 supply pins are not connected" $(PLACE_SELFTEST)/cells.log
	grep -q "^FAIL 1 instances are not placed" $(PLACE_SELFTEST)/cells.log
	grep -q "^FAIL check_power_grid VSS" $(PLACE_SELFTEST)/cells.log
	grep -q "^FAIL .*u_tag_array.* signal pins off the tracks" $(PLACE_SELFTEST)/macros.log
	grep -q "^FAIL .* overlaps " $(PLACE_SELFTEST)/macros.log
	grep -q "^FAIL .* is not fixed (PLACED)" $(PLACE_SELFTEST)/macros.log
	grep -q "^FAIL func: the SDC names something that the netlist lacks" $(PLACE_SELFTEST)/stale.log
	grep -q "^FAIL func: check_setup lists [0-9]* unconstrained" $(PLACE_SELFTEST)/unconstrained.log
	grep -A1 "unconstrained endpoint" $(PLACE_SELFTEST)/unconstrained/sdc.log | grep -q "dispatch_credit"
	@echo "PASS selftest: the placement check rejects a cut supply pin, an unplaced cell, a floating supply shape, a macro off its tracks, overlapping macros, a macro not fixed, a constraint on a missing port and an unconstrained output"

check-floorplan: $(OBJECTS)/vars.tcl
	mkdir -p $(CHECKS)
	$(RUN_CHECK) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(CHECKS)/floorplan.log 2>&1 || { tail $(CHECKS)/floorplan.log; exit 1; }
	grep -E "^(INFO|PASS|FAIL)" $(CHECKS)/floorplan.log
	grep -q "^PASS floorplan" $(CHECKS)/floorplan.log

# The same check on copies whose tag array is turned to R0, one of whose
# scan flip-flops has lost its scan input and one of whose M6 bands has moved
# must fail, for each reason.
check-floorplan-selftest: $(OBJECTS)/vars.tcl
	mkdir -p $(CHECKS)/selftest
	$(CHECK_ENV) SELFTEST=$(CHECKS)/selftest $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan_fault.tcl > $(CHECKS)/selftest_fault.log 2>&1
	$(CHECK_ENV) RESULTS=$(CHECKS)/selftest $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl \
	  > $(CHECKS)/selftest.log 2>&1 || true
	grep -E "^FAIL" $(CHECKS)/selftest.log
	! grep -q "^PASS floorplan" $(CHECKS)/selftest.log
	grep -q "^FAIL tag array .* orientation R0, expected MY" $(CHECKS)/selftest.log
	grep -q "^FAIL chain [0-9]* breaks after" $(CHECKS)/selftest.log
	grep -q "^FAIL M6 band at .* has no mirror image" $(CHECKS)/selftest.log
	@echo "PASS selftest: the floorplan check rejects a tag array turned to R0, a cut scan chain and an asymmetric M6 band"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Shift through every chain of the final netlist with scan_en held high.
# At the top, chains 4 to 19 run through the partitions, so the routed
# partition's netlist joins the top's, and the chain list gives each of them
# the length of the partition chain that it passes.
SLICE_FINAL := $(PROJECT_ROOT)/build/flow/tdf_slice/results/asap7/tdf_slice/base
ifeq ($(LEVEL),tdf_top)
SCAN_NETLISTS := $(FINAL_RESULTS)/6_final.v $(SLICE_FINAL)/6_final.v
else
SCAN_NETLISTS := $(FINAL_RESULTS)/6_final.v
endif

$(WORK)/scan_chains.txt: $(RESULTS)/scan_chains.txt
	cp $< $@
ifeq ($(LEVEL),tdf_top)
	for slice in 0 1 2 3; do \
	  awk -v base=$$((4 + 4 * slice)) -v slice=$$slice \
	    '$$1 == "chain" {print "chain", base + $$2, $$3, "u_slice" slice}' $(SLICE_FINAL)/scan_chains.txt >> $@; \
	done
endif
	test $$(grep -c '^chain ' $@) -eq $(if $(filter tdf_top,$(LEVEL)),20,4)

SCAN_DIR ?= scan_sim

scan-sim: $(FINAL_STAGE) $(WORK)/scan_chains.txt
	scripts/scan_shift_sim.sh $(LEVEL) "$(SCAN_NETLISTS)" $(WORK)/scan_chains.txt $(WORK)/$(SCAN_DIR)

# The same simulation on a copy whose chain 1 is cut at its middle flop must
# fail.
scan-sim-selftest: $(FINAL_STAGE) $(WORK)/scan_chains.txt
	mkdir -p $(WORK)/$(SCAN_DIR)_cut
	flop=$$(awk '$$1 == "chain" && $$2 == 1 {name = $$(4 + int($$3 / 2)); gsub(/\\/, "", name); print name}' \
	  $(RESULTS)/scan_chains.txt); \
	awk -v flop="$$flop" 'index($$0, " " flop " ") || index($$0, "\\" flop " ") {found = 1} \
	  found && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); found = 0} {print}' \
	  $(FINAL_RESULTS)/6_final.v > $(WORK)/$(SCAN_DIR)_cut/cut.v
	! cmp -s $(FINAL_RESULTS)/6_final.v $(WORK)/$(SCAN_DIR)_cut/cut.v
	! scripts/scan_shift_sim.sh $(LEVEL) "$(WORK)/$(SCAN_DIR)_cut/cut.v $(filter-out $(FINAL_RESULTS)/6_final.v,$(SCAN_NETLISTS))" \
	  $(WORK)/scan_chains.txt $(WORK)/$(SCAN_DIR)_cut
	@echo "PASS selftest: the scan shift simulation rejects a cut chain"

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------

# One session for each corner, so that each Liberty view carries its own
# corner's delays. The abstract is written in the slow session. READY holds
# the SHA-256 sums of the sessions' inputs and of the views they wrote: while
# both still match, the views are kept as they are, so that a second make
# leaves the top's databases alone (a rewritten abstract is newer than the
# top's synthesized database, which then starts the top again). The early
# views of scripts/partition_views.sh change the sums and so are replaced.
VIEW_INPUTS  = $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(OBJECTS)/vars.tcl \
               $(PROJECT_ROOT)/flow/$(LEVEL)/views.tcl $(SDC)
VIEW_OUTPUTS = $(VIEWS)/$(LEVEL).lef $(VIEWS)/$(LEVEL)_slow.lib $(VIEWS)/$(LEVEL)_fast.lib \
               $(VIEWS)/$(LEVEL)_typical.lib
views: final $(OBJECTS)/vars.tcl
	mkdir -p $(VIEWS)
	if [ -f $(VIEWS)/READY ] && sha256sum $(VIEW_INPUTS) $(VIEW_OUTPUTS) 2>/dev/null | cmp -s - $(VIEWS)/READY; then \
	  echo "Views of $(LEVEL) match their inputs: kept"; \
	else \
	  rm -f $(VIEWS)/READY; \
	  for corner in slow fast typical; do \
	    $(CHECK_ENV) VIEW_CORNER=$$corner VIEWS=$(VIEWS) $(OPENROAD) -no_init -no_splash -exit \
	      $(PROJECT_ROOT)/flow/$(LEVEL)/views.tcl > $(VIEWS)/$(LEVEL)_$$corner.log 2>&1 \
	      || { tail $(VIEWS)/$(LEVEL)_$$corner.log; exit 1; }; \
	  done; \
	  ls -l $(VIEW_OUTPUTS) && sha256sum $(VIEW_INPUTS) $(VIEW_OUTPUTS) > $(VIEWS)/READY.new \
	    && mv $(VIEWS)/READY.new $(VIEWS)/READY; \
	fi

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report-place: $(OBJECTS)/vars.tcl
	$(RUN_CHECK) $(COMMON)/report_place.tcl > $(REPORTS)/place_timing.rpt 2>&1 || { tail $(REPORTS)/place_timing.rpt; exit 1; }
	grep -vE "^\[(INFO|WARNING)" $(REPORTS)/place_timing.rpt

# Tap arrival, spine and boundary latency and H-tree wiring of the top, one
# corner a session, on the final database or, before it, the tree stage
.PHONY: clock-report
clock-report: $(OBJECTS)/vars.tcl
	for corner in slow fast; do \
	  stage=$$(test -f $(RESULTS)/6_final.odb && echo 6_final || echo 4_cts); \
	  log=$(REPORTS)/clock_$$corner.rpt; \
	  $(CHECK_ENV) CLOCK_CORNER=$$corner CLOCK_STAGE=$$stage $(OPENROAD) -no_init -no_splash -exit \
	    $(PROJECT_ROOT)/flow/$(LEVEL)/clock_report.tcl > $$log 2>&1 || { tail $$log; exit 1; }; \
	  grep -vE "^\[(INFO|WARNING)|^Warning" $$log; \
	done
