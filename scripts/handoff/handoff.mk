# ============================================================================
# handoff.mk  Hand-off views of both levels from the final databases
# ============================================================================

SHELL        := /bin/bash
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SCRIPTS      := $(PROJECT_ROOT)/scripts/handoff
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
STA          ?= sta
KLAYOUT      ?= klayout
THREADS      ?= 4

HANDOFF       ?= $(PROJECT_ROOT)/build/handoff
SLICE_RESULTS ?= $(PROJECT_ROOT)/build/flow/tdf_slice/results/asap7/tdf_slice/base
TOP_RESULTS   ?= $(PROJECT_ROOT)/build/flow/tdf_top/results/asap7/tdf_top/eco

# The recipes change folder, so folders named on the command line are made
# absolute.
override HANDOFF       := $(abspath $(HANDOFF))
override SLICE_RESULTS := $(abspath $(SLICE_RESULTS))
override TOP_RESULTS   := $(abspath $(TOP_RESULTS))

CORNERS := slow typical fast
MODES   := func shift

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
STA_RUN      = $(STA) -no_init -no_splash -exit

.PHONY: handoff tdf_slice tdf_top

handoff: tdf_slice tdf_top

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The top's views are written against the partition's hand-off: its Liberty
# times the partition instances, its GDS takes the partition's layout.
tdf_top: tdf_slice

tdf_slice: LEVEL    = tdf_slice
tdf_slice: RESULTS  = $(SLICE_RESULTS)
tdf_slice: VARIABLE = SLICE_RESULTS

tdf_top: LEVEL             = tdf_top
tdf_top: RESULTS           = $(TOP_RESULTS)
tdf_top: VARIABLE          = TOP_RESULTS
tdf_top: PARTITION_GDS     = $(HANDOFF)/tdf_slice/tdf_slice.gds
tdf_top: PARTITION_TYPICAL = $(HANDOFF)/tdf_slice/tdf_slice_typical.lib

OUT  = $(HANDOFF)/$(LEVEL)
LOGS = $(OUT)/logs

# The flow's own corner libraries and LEF files, as ORFS resolves them. The
# top's config names the partition views under VIEWS, which here is the
# partition's hand-off.
ORFS_PRINT = MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
               WORK_HOME=$(LOGS)/orfs VIEWS=$(HANDOFF)/tdf_slice
FLOW_VARIABLES = PLATFORM_TCL TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL RCX_RULES \
                 SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES

ENV = cd $(LOGS) && . ./flow.env && LEVEL=$(LEVEL) RESULTS=$(RESULTS) HANDOFF_DIR=$(OUT) \
      PROJECT_ROOT=$(PROJECT_ROOT)

VIEWS = $(LEVEL).gds $(LEVEL).lef $(LEVEL).v $(LEVEL).pg.v \
        $(foreach corner,$(CORNERS),$(LEVEL)_$(corner).lib $(LEVEL)_$(corner).spef) \
        $(foreach mode,$(MODES),$(LEVEL).$(mode).sdc)

tdf_slice tdf_top:
	@for file in 6_final.odb 6_final.gds; do \
	  if [ ! -s $(RESULTS)/$$file ]; then \
	    echo "FAIL $(LEVEL): $(RESULTS)/$$file is missing. Run make signoff first, or name the results folder with $(VARIABLE)=DIR."; \
	    exit 1; \
	  fi; \
	done
	rm -rf $(OUT)
	mkdir -p $(LOGS)
	$(ORFS_PRINT) $(addprefix print-,$(FLOW_VARIABLES)) \
	  | sed -E "s/^([A-Z_]+): (.*)$$/export \1='\2'/" > $(LOGS)/flow.env
	echo "export TYPICAL_LIB_FILES=\"\$$TYPICAL_LIB_FILES $(PARTITION_TYPICAL)\"" >> $(LOGS)/flow.env
	test $$(grep -c "^export" $(LOGS)/flow.env) -eq $(words $(FLOW_VARIABLES) x)

# Netlists, abstract and parasitics
	$(ENV) LIB_FILES="$$SLOW_LIB_FILES" $(OPENROAD_RUN) $(SCRIPTS)/layout.tcl > $(LOGS)/layout.log 2>&1 \
	  || { tail $(LOGS)/layout.log; exit 1; }
	mv $(OUT)/$(LEVEL).spef $(OUT)/$(LEVEL)_slow.spef
	cp $(OUT)/$(LEVEL)_slow.spef $(OUT)/$(LEVEL)_typical.spef
	cp $(OUT)/$(LEVEL)_slow.spef $(OUT)/$(LEVEL)_fast.spef

# Constraints, one session per mode
	for mode in $(MODES); do \
	  $(ENV) MODE=$$mode $(OPENROAD_RUN) $(SCRIPTS)/sdc.tcl > $(LOGS)/sdc_$$mode.log 2>&1 \
	    || { tail $(LOGS)/sdc_$$mode.log; exit 1; }; \
	done

# Timing models, one session per corner
	for corner in $(CORNERS); do \
	  $(ENV) CORNER=$$corner $(OPENROAD_RUN) $(SCRIPTS)/liberty.tcl > $(LOGS)/liberty_$$corner.log 2>&1 \
	    || { tail $(LOGS)/liberty_$$corner.log; exit 1; }; \
	done

# Layout
	$(KLAYOUT) -zz -r $(SCRIPTS)/gds.py -rd level=$(LEVEL) -rd source=$(RESULTS)/6_final.gds \
	  -rd partition=$(PARTITION_GDS) -rd lef=$(OUT)/$(LEVEL).lef -rd out=$(OUT)/$(LEVEL).gds \
	  > $(LOGS)/gds.log 2>&1 || { tail $(LOGS)/gds.log; exit 1; }
	grep -E "^(NOTE|INFO|PASS)" $(LOGS)/gds.log

# Read-back checks
	$(ENV) VIEW=lef VIEW_FILE=$(OUT)/$(LEVEL).lef LIB_FILES="$$SLOW_LIB_FILES" \
	  $(OPENROAD_RUN) $(SCRIPTS)/check.tcl > $(LOGS)/check_lef.log 2>&1 || { tail $(LOGS)/check_lef.log; exit 1; }
	grep -E "^(INFO|PASS)" $(LOGS)/check_lef.log
	for corner in $(CORNERS); do \
	  for view in liberty spef; do \
	    log=$(LOGS)/check_$${view}_$$corner.log; \
	    file=$(OUT)/$(LEVEL)_$$corner.$$([ $$view = liberty ] && echo lib || echo spef); \
	    libraries=$${corner^^}_LIB_FILES; \
	    $(ENV) VIEW=$$view VIEW_FILE=$$file LIB_FILES="$${!libraries}" \
	      $(STA_RUN) $(SCRIPTS)/check.tcl > $$log 2>&1 || { tail $$log; exit 1; }; \
	    grep -E "^(INFO|PASS)" $$log; \
	  done; \
	done

	for mode in $(MODES); do \
	  log=$(LOGS)/check_sdc_$$mode.log; \
	  $(ENV) VIEW=sdc VIEW_FILE=$(OUT)/$(LEVEL).$$mode.sdc LIB_FILES="$$SLOW_LIB_FILES" \
	    $(STA_RUN) $(SCRIPTS)/check.tcl > $$log 2>&1 || { tail $$log; exit 1; }; \
	  grep -E "^(INFO|PASS)" $$log; \
	done

# Every view present and not empty
	cd $(OUT) && for file in $(VIEWS); do \
	  test -s $$file || { echo "FAIL $(LEVEL): $$file is missing or empty"; exit 1; }; \
	  printf "%12d  %s\n" $$(stat -c %s $$file) $(OUT)/$$file; \
	done
	@echo "PASS hand-off views of $(LEVEL) from $(RESULTS)"

# ----------------------------------------------------------------------------
# Self-test of the read-back checks
# ----------------------------------------------------------------------------

# Each check must reject a damaged copy of the partition's views: an abstract
# without the clk pin, a model whose rst_n pin is renamed, parasitics without
# the net of dispatch_valid, constraints that name a missing port, and a
# layout whose abstract gives another outline.
SELFTEST = $(HANDOFF)/selftest
SOURCE   = $(HANDOFF)/tdf_slice

.PHONY: selftest

selftest: LEVEL = tdf_slice
selftest:
	test -s $(SOURCE)/tdf_slice.v || { echo "FAIL selftest: no hand-off of tdf_slice in $(SOURCE)"; exit 1; }
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	cp $(SOURCE)/tdf_slice.v $(SELFTEST)/
	sed '/^  PIN clk$$/,/^  END clk$$/d' $(SOURCE)/tdf_slice.lef > $(SELFTEST)/tdf_slice.lef
	sed 's/pin("rst_n")/pin("rst_x")/' $(SOURCE)/tdf_slice_slow.lib > $(SELFTEST)/tdf_slice_slow.lib
	net=$$(awk '$$2 == "dispatch_valid" {print $$1; exit}' $(SOURCE)/tdf_slice_slow.spef); \
	test -n "$$net"; \
	awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net {skip = 1} !skip {print} skip && $$1 == "*END" {skip = 0}' \
	  $(SOURCE)/tdf_slice_slow.spef > $(SELFTEST)/tdf_slice_slow.spef
	(cat $(SOURCE)/tdf_slice.func.sdc; echo "set_load 1 [get_ports no_such_port]") > $(SELFTEST)/tdf_slice.func.sdc
	sed 's/^\(\s*SIZE\) [0-9.]*/\1 100.000/' $(SOURCE)/tdf_slice.lef > $(SELFTEST)/resized.lef
	for view in lef liberty spef sdc; do \
	  case $$view in \
	    lef)     file=tdf_slice.lef;      tool="$(OPENROAD_RUN)" ;; \
	    liberty) file=tdf_slice_slow.lib;  tool="$(STA_RUN)" ;; \
	    spef)    file=tdf_slice_slow.spef; tool="$(STA_RUN)" ;; \
	    sdc)     file=tdf_slice.func.sdc;  tool="$(STA_RUN)" ;; \
	  esac; \
	  log=$(SELFTEST)/check_$$view.log; \
	  if $(ENV) HANDOFF_DIR=$(SELFTEST) VIEW=$$view VIEW_FILE=$(SELFTEST)/$$file LIB_FILES="$$SLOW_LIB_FILES" \
	       $$tool $(SCRIPTS)/check.tcl > $$log 2>&1; then \
	    echo "FAIL selftest: the $$view check passed a damaged $$file"; exit 1; \
	  fi; \
	  grep "^FAIL $$view" $$log || { tail $$log; exit 1; }; \
	done
	if $(KLAYOUT) -zz -r $(SCRIPTS)/gds.py -rd level=tdf_slice -rd source=$(SOURCE)/tdf_slice.gds \
	     -rd lef=$(SELFTEST)/resized.lef -rd out=$(SELFTEST)/tdf_slice.gds > $(SELFTEST)/gds.log 2>&1; then \
	  echo "FAIL selftest: the layout check passed an outline that differs from the abstract"; exit 1; \
	fi
	grep "^FAIL gds" $(SELFTEST)/gds.log
	@echo "PASS selftest: every hand-off check rejects its damaged view"
