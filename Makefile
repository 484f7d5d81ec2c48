# ============================================================================
# Makefile  Build, check and sign off the TDISP security filter
# ============================================================================
SHELL   := /bin/bash
LEVELS  := tdf_slice tdf_top
SIGNOFF ?= signoff
FLOW    := $(MAKE) -f flow/flow.mk

.PHONY: all test ci lint bench coverage mutants early place check-floorplan \
        check-floorplan-selftest xcheck model synth views gds picture signoff handoff clean

all: place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The test command of the README: function checks of both levels, the
# constraints of both levels before routing, and the partition through
# global placement with its floorplan check.
test ci: bench coverage mutants xcheck early check-floorplan check-floorplan-selftest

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
# Every level is rebuilt from the checkout, then judged by the signoff
# command and the own checks. A failing check does not stop the others, and
# the target fails at the end.
# Each step's wall time goes to build/stage_times.txt, and
# scripts/stage_times.sh adds the flow stages from their logs.
signoff: gds
	status=0; \
	: > build/stage_times.txt; \
	timed() { local level=$$1 step=$$2 start=$$SECONDS; shift 2; "$$@" || status=1; \
	  printf "%-10s %-26s %7d s\n" $$level $$step $$((SECONDS - start)) >> build/stage_times.txt; }; \
	for level in $(LEVELS); do \
	  timed $$level scan-sim $(FLOW) LEVEL=$$level scan-sim scan-sim-selftest; \
	  timed $$level signoff-run $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level; \
	done; \
	timed both own-checks $(MAKE) -f scripts/signoff/signoff.mk own-checks; \
	timed both own-selftests $(MAKE) -f scripts/signoff/signoff.mk selftest; \
	scripts/stage_times.sh || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Views of both levels into build/handoff, from the final databases that
# make signoff leaves. SLICE_RESULTS and TOP_RESULTS name other results
# folders.
handoff:
	$(MAKE) -f scripts/handoff/handoff.mk handoff

clean:
	rm -rf build/flow build/signoff build/views build/own
