# ============================================================================
# Makefile  Build, check and sign off the TDISP security filter
# ============================================================================
SHELL   := /bin/bash
LEVELS  := tdf_slice tdf_top
SIGNOFF ?= signoff
FLOW    := $(MAKE) -f flow/flow.mk

.PHONY: all test ci function-checks flow-checks lint bench coverage mutants early place check-floorplan \
        check-floorplan-selftest check-place check-place-selftest xcheck model synth views gds picture \
        signoff handoff clean

all: place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The test command of the README: function checks of both levels, the
# constraints of both levels before routing, and the partition through global
# placement with its floorplan and placement checks and their self-tests. The
# flow checks run beside the function checks, and their output follows at
# the end.
test ci:
	mkdir -p build/logs
	status=0; \
	$(MAKE) --no-print-directory flow-checks > build/logs/flow_checks.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory function-checks || status=1; \
	wait $$flow || { status=1; echo "flow checks failed"; }; \
	cat build/logs/flow_checks.log; \
	exit $$status

function-checks: bench coverage mutants xcheck

flow-checks: early check-floorplan check-floorplan-selftest check-place check-place-selftest

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench \
	    --out build/signoff/$$level.function || exit 1; \
	done

coverage:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage \
	    --out build/signoff/$$level.coverage || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants \
	    --out build/signoff/$$level.mutants || exit 1; \
	done

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
xcheck:
	scripts/xcheck.sh

model:
	$(MAKE) -C model model

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
synth:
	for level in $(LEVELS); do $(FLOW) LEVEL=$$level synth || exit 1; done

place:
	$(FLOW) LEVEL=tdf_slice place

check-floorplan: place
	$(FLOW) LEVEL=tdf_slice check-floorplan

check-floorplan-selftest: place
	$(FLOW) LEVEL=tdf_slice check-floorplan-selftest

check-place: place
	$(FLOW) LEVEL=tdf_slice check-place

check-place-selftest: place
	$(FLOW) LEVEL=tdf_slice check-place-selftest

early: place
	$(SIGNOFF) run signoff/tdf_slice.toml --out build/signoff/tdf_slice.early \
	  --early $(shell $(FLOW) -s LEVEL=tdf_slice placed-odb)
	scripts/partition_views.sh
	$(FLOW) LEVEL=tdf_top synth
	$(SIGNOFF) run signoff/tdf_top.toml --out build/signoff/tdf_top.early \
	  --early $(shell $(FLOW) -s LEVEL=tdf_top synth-netlist)

# ----------------------------------------------------------------------------
# Layout and hand-off views
# ----------------------------------------------------------------------------
# The partition is routed first, because the top reads its abstract and its
# timing views.
views:
	$(FLOW) LEVEL=tdf_slice views

# The top ends with its ECO stage on the routed database (flow/tdf_top/eco.tcl).
gds: views
	$(FLOW) LEVEL=tdf_top eco

# Picture of the routed filter for the README, from both final databases
PICTURE_DIR   ?= build/picture
PICTURE_SLICE ?= build/flow/tdf_slice/results/asap7/tdf_slice/base/6_final.odb
PICTURE_TOP   ?= build/flow/tdf_top/results/asap7/tdf_top/eco/6_final.odb

picture:
	mkdir -p $(PICTURE_DIR)
	SHAPES=$(PICTURE_DIR)/shapes.txt SLICE_ODB=$(PICTURE_SLICE) TOP_ODB=$(PICTURE_TOP) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/filter_picture.tcl
	$(or $(PYTHON_EXE),python3) scripts/filter_picture.py $(PICTURE_DIR)/shapes.txt runs/tdf_filter.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level is rebuilt from the checkout, then judged by
# the signoff command and the own checks (scripts/signoff/run_all.sh, which
# runs independent steps side by side and fails at the end if any failed).
# scripts/stage_times.sh adds the flow stages from their logs to the timed
# steps.
signoff: gds
	status=0; \
	scripts/signoff/run_all.sh || status=1; \
	scripts/stage_times.sh || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Views of the partition and of the top into build/handoff, from the final
# databases that make signoff leaves. SLICE_RESULTS and TOP_RESULTS name
# other results folders.
TOP_RESULTS ?= build/flow/tdf_top/results/asap7/tdf_top/eco

handoff:
	$(MAKE) -f scripts/handoff/handoff.mk handoff TOP_RESULTS=$(TOP_RESULTS)

clean:
	rm -rf build/flow build/signoff build/views build/own build/logs
