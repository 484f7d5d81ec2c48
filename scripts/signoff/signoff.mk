# ============================================================================
# signoff.mk  Own sign-off checks of both levels and their self-tests
# ============================================================================

SHELL       := /bin/bash
SELF        := $(lastword $(MAKEFILE_LIST))
HERE        := scripts/signoff
OWN         ?= build/own
LOGS        ?= $(OWN)/logs
JOBS        ?= 4
TIME_LIMIT  ?= 1800

FLOW_HOME   ?= /opt/orfs/flow
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PYTHON      ?= $(or $(PYTHON_EXE),python3)
STA         ?= sta -no_init -no_splash -exit
OPENROAD    ?= openroad -no_init -no_splash -threads 1 -exit

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# routed: the final databases of the flow and the netlists and parasitics
# that signoff writes. placed: copies of the placed databases with netlists
# and placement-estimated parasitics written from them, for work before
# routing. A % in a SPEF path stands for the corner (SS or FF).
STAGE ?= routed

SLICE_RESULTS   := build/flow/tdf_slice/results/asap7/tdf_slice/base
TOP_RESULTS     := build/flow/tdf_top/results/asap7/tdf_top/eco
SLICE_FLOORPLAN ?= $(SLICE_RESULTS)/2_floorplan.odb
PLACED          := $(OWN)/placed

ifeq ($(STAGE),placed)
SLICE_ODB     ?= $(PLACED)/tdf_slice.odb
TOP_ODB       ?= $(PLACED)/tdf_top.odb
SLICE_NETLIST ?= $(PLACED)/tdf_slice.v
TOP_NETLIST   ?= $(PLACED)/tdf_top.v
SLICE_SPEF    ?= $(PLACED)/tdf_slice.spef
TOP_SPEF      ?= $(PLACED)/tdf_top.spef
INPUTS        := $(SLICE_ODB) $(TOP_ODB) $(SLICE_NETLIST) $(TOP_NETLIST) $(SLICE_SPEF) $(TOP_SPEF)
else ifeq ($(STAGE),routed)
SLICE_ODB     ?= $(SLICE_RESULTS)/6_final.odb
TOP_ODB       ?= $(TOP_RESULTS)/6_final.odb
SLICE_NETLIST ?= build/signoff/tdf_slice/layout/final.v
TOP_NETLIST   ?= build/signoff/tdf_top/layout/final.v
SLICE_SPEF    ?= build/signoff/tdf_slice/parasitics/%.spef
TOP_SPEF      ?= build/signoff/tdf_top/parasitics/%.spef
INPUTS        :=
else
$(error STAGE must be routed or placed, not $(STAGE))
endif

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

FLAT_SESSIONS  := $(foreach corner,SS FF,$(foreach mode,func shift,flat_timing.$(corner).$(mode)))
CLOCK_SESSIONS := insertion_delay.SS.func clock_skew.SS.func clock_skew.FF.func tap_spread.SS.func tap_spread.FF.func
LEVEL_SESSIONS := slvt_share hold_share partition_outline
SESSIONS       := $(FLAT_SESSIONS) $(CLOCK_SESSIONS) $(LEVEL_SESSIONS)

SEQ_LIBERTY := $(OWN)/liberty
SEQ_FILES   := $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,$(SEQ_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

# Terminal output: the check's own lines, up to the path reports
SHOW = grep -vE '^(Warning|\[INFO|\[WARNING)' $(1) | sed -n '/^Startpoint/q;p'

.PHONY: liberty own-checks flat-timing insertion-delay clock-skew tap-spread slvt-share \
        hold-share partition-outline placed-views selftest selftest-flat-timing \
        selftest-insertion-delay selftest-clock-skew selftest-tap-spread \
        selftest-slvt-share selftest-hold-share selftest-partition-outline \
        $(SESSIONS)

own-checks: $(SEQ_FILES) $(INPUTS)
	@mkdir -p $(LOGS)
	@rm -f $(addprefix $(LOGS)/,$(addsuffix .log,$(SESSIONS)))
	-@$(MAKE) --no-print-directory -f $(SELF) -k -j$(JOBS) $(SESSIONS)
	@echo
	@$(PYTHON) $(HERE)/summary.py --output $(OWN)/summary.txt $(addprefix $(LOGS)/,$(addsuffix .log,$(SESSIONS)))

flat-timing:       $(FLAT_SESSIONS)
insertion-delay:   insertion_delay.SS.func
clock-skew:        clock_skew.SS.func clock_skew.FF.func
tap-spread:        tap_spread.SS.func tap_spread.FF.func
slvt-share:        slvt_share
hold-share:        hold_share
partition-outline: partition_outline

# One sta session of the flat design: CHECK.CORNER.MODE
$(FLAT_SESSIONS) $(CLOCK_SESSIONS): $(SEQ_FILES) $(INPUTS)
	@mkdir -p $(LOGS)
	@set -- $(subst ., ,$@); \
	CORNER=$$2 MODE=$$3 KIT_LIBERTY=$(KIT_LIBERTY) SEQ_LIBERTY=$(SEQ_LIBERTY) \
	SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	SLICE_SPEF=$(subst %,$$2,$(SLICE_SPEF)) TOP_SPEF=$(subst %,$$2,$(TOP_SPEF)) \
	timeout $(TIME_LIMIT) $(STA) $(HERE)/$$1.tcl > $(LOGS)/$@.log 2>&1; \
	status=$$?; $(call SHOW,$(LOGS)/$@.log); \
	[ $$status -ne 124 ] || echo "FAIL $@: no result within $(TIME_LIMIT) s"; \
	exit $$status

# One openroad session on the databases of both levels
$(LEVEL_SESSIONS): $(INPUTS)
	@mkdir -p $(LOGS)
	@SLICE_ODB=$(SLICE_ODB) TOP_ODB=$(TOP_ODB) SLICE_FLOORPLAN=$(SLICE_FLOORPLAN) \
	timeout $(TIME_LIMIT) $(OPENROAD) $(HERE)/$@.tcl > $(LOGS)/$@.log 2>&1; \
	status=$$?; $(call SHOW,$(LOGS)/$@.log); exit $$status

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

liberty: $(SEQ_FILES)

# The kit's clock gates carry a when condition on CLK to GCLK that OpenSTA
# takes as false while SE is held high, which leaves every register behind
# a gate untimed in shift mode. The run-time copies drop that condition.
$(SEQ_LIBERTY)/%.lib: $(KIT_LIBERTY)/%.lib
	@mkdir -p $(@D)
	sed 's/^\(\s*\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@
	! grep -q 'when : "(ENA) + (!ENA' $@

# ----------------------------------------------------------------------------
# Placed views
# ----------------------------------------------------------------------------

placed-views: $(addprefix $(PLACED)/tdf_slice.,odb v spef) $(addprefix $(PLACED)/tdf_top.,odb v spef)

# Copies, so that a flow run beside the checks cannot change one level's
# database between its netlist and its parasitics. While the flow rewrites
# a placed database, the last copy serves.
$(PLACED)/tdf_slice.odb: $(wildcard $(SLICE_RESULTS)/3_place.odb)
$(PLACED)/tdf_top.odb:   $(wildcard $(TOP_RESULTS)/3_place.odb)
$(PLACED)/%.odb:
	@[ -n "$^" ] || { echo "FAIL no placed database of $* to copy"; exit 1; }
	@mkdir -p $(@D)
	cp $^ $@

$(PLACED)/%.v $(PLACED)/%.spef: $(PLACED)/%.odb
	DATABASE=$< NETLIST=$(PLACED)/$*.v SPEF=$(PLACED)/$*.spef FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) $(HERE)/placed_views.tcl > $(PLACED)/$*.log 2>&1 || { tail -5 $(PLACED)/$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------

# Each self-test plants one fault in a copy of the inputs, runs the check on
# it, and passes only when the check fails and names the planted fault.
SELFTEST := $(OWN)/selftest
EXPECT    = $(MAKE) --no-print-directory -f $(SELF) $(1) LOGS=$(SELFTEST)/logs $(2) > /dev/null 2>&1; \
            status=$$?; log=$(SELFTEST)/logs/$(1).log; \
            [ $$status -ne 0 ] || { echo "FAIL selftest $(1): the check passed"; exit 1; }; \
            line=$$(grep -E '$(3)' $$log | grep -F "$(4)" | head -1); \
            [ -n "$$line" ] || { echo "FAIL selftest $(1): no failure naming the planted fault in $$log"; exit 1; }; \
            echo "PASS selftest $(1): $$line"

# The placed databases have no clock tree, so there the clock self-tests run
# on copies with a stock tree. Routed inputs are used as they are.
ifeq ($(STAGE),placed)
TREE          := $(OWN)/stock_tree
TREE_INPUTS   := $(addprefix $(TREE)/tdf_slice.,v spef) $(addprefix $(TREE)/tdf_top.,v spef)
TREE_VIEWS     = SLICE_SPEF=$(TREE)/tdf_slice.spef TOP_SPEF=$(TREE)/tdf_top.spef
TREE_SLICE    := $(TREE)/tdf_slice.v
TREE_TOP      := $(TREE)/tdf_top.v
else
TREE_INPUTS   :=
TREE_VIEWS     =
TREE_SLICE    := $(SLICE_NETLIST)
TREE_TOP      := $(TOP_NETLIST)
endif

$(OWN)/stock_tree/%.v $(OWN)/stock_tree/%.spef: $(PLACED)/%.odb
	@mkdir -p $(@D)
	DATABASE=$< SDC=constraints/$*.func.sdc FLOW_HOME=$(FLOW_HOME) OUTPUT=$(@D)/$*.odb \
	NETLIST=$(@D)/$*.v SPEF=$(@D)/$*.spef \
	  $(OPENROAD) $(HERE)/stock_tree.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

selftest:
	@$(MAKE) --no-print-directory -f $(SELF) -k -j$(JOBS) selftest-flat-timing selftest-insertion-delay \
	  selftest-clock-skew selftest-tap-spread selftest-slvt-share selftest-hold-share selftest-partition-outline

# A slice flip-flop whose D pin sits behind 30 delay cells (about 2.3 ns)
selftest-flat-timing: $(SEQ_FILES) $(INPUTS)
	@mkdir -p $(SELFTEST)/flat_timing
	@$(PYTHON) $(HERE)/damage_netlist.py $(SLICE_NETLIST) $(SELFTEST)/flat_timing/tdf_slice.v \
	  --cell-pattern '^(DFF|SDF)' --pin D --stages 30 --name-file $(SELFTEST)/flat_timing/instance
	@$(call EXPECT,flat_timing.SS.func,SLICE_NETLIST=$(SELFTEST)/flat_timing/tdf_slice.v,^FAIL setup WNS,/$$(cat $(SELFTEST)/flat_timing/instance)/D)

# A top flip-flop whose clock pin sits behind 15 delay cells (about 1.1 ns)
selftest-insertion-delay: $(SEQ_FILES) $(INPUTS) $(TREE_INPUTS)
	@mkdir -p $(SELFTEST)/insertion_delay
	@$(PYTHON) $(HERE)/damage_netlist.py $(TREE_TOP) $(SELFTEST)/insertion_delay/tdf_top.v \
	  --cell-pattern '^(DFF|SDF)' --pin CLK --stages 15 --name-file $(SELFTEST)/insertion_delay/instance
	@$(call EXPECT,insertion_delay.SS.func,$(TREE_VIEWS) SLICE_NETLIST=$(TREE_SLICE) TOP_NETLIST=$(SELFTEST)/insertion_delay/tdf_top.v,^FAIL insertion delay,at $$(cat $(SELFTEST)/insertion_delay/instance)/CLK exceeds)

# A slice flip-flop whose clock pin sits behind 15 delay cells, in every copy
selftest-clock-skew: $(SEQ_FILES) $(INPUTS) $(TREE_INPUTS)
	@mkdir -p $(SELFTEST)/clock_skew
	@$(PYTHON) $(HERE)/damage_netlist.py $(TREE_SLICE) $(SELFTEST)/clock_skew/tdf_slice.v \
	  --cell-pattern '^(DFF|SDF)' --pin CLK --stages 15 --name-file $(SELFTEST)/clock_skew/instance
	@$(call EXPECT,clock_skew.SS.func,$(TREE_VIEWS) TOP_NETLIST=$(TREE_TOP) SLICE_NETLIST=$(SELFTEST)/clock_skew/tdf_slice.v,^FAIL skew,/$$(cat $(SELFTEST)/clock_skew/instance)/CLK)

# The south-west partition's clock pin behind 4 delay cells (about 300 ps)
selftest-tap-spread: $(SEQ_FILES) $(INPUTS) $(TREE_INPUTS)
	@mkdir -p $(SELFTEST)/tap_spread
	@$(PYTHON) $(HERE)/damage_netlist.py $(TREE_TOP) $(SELFTEST)/tap_spread/tdf_top.v \
	  --instance u_slice2 --pin clk --stages 4
	@$(call EXPECT,tap_spread.SS.func,$(TREE_VIEWS) SLICE_NETLIST=$(TREE_SLICE) TOP_NETLIST=$(SELFTEST)/tap_spread/tdf_top.v,^FAIL tap spread,latest u_slice2)

# Every slice cell that has an SLVT twin swapped to it
selftest-slvt-share: $(INPUTS)
	@mkdir -p $(SELFTEST)/slvt_share
	@FAULT=slvt DATABASE=$(SLICE_ODB) OUTPUT=$(SELFTEST)/slvt_share/tdf_slice.odb \
	  $(OPENROAD) $(HERE)/damage_database.tcl > $(SELFTEST)/slvt_share/damage.log 2>&1 || { tail -5 $(SELFTEST)/slvt_share/damage.log; exit 1; }
	@$(call EXPECT,slvt_share,SLICE_ODB=$(SELFTEST)/slvt_share/tdf_slice.odb,^FAIL tdf_slice SLVT share,exceeds)

# A hold cell in front of every slice flip-flop D pin
selftest-hold-share: $(INPUTS)
	@mkdir -p $(SELFTEST)/hold_share
	@FAULT=hold DATABASE=$(SLICE_ODB) OUTPUT=$(SELFTEST)/hold_share/tdf_slice.odb \
	  $(OPENROAD) $(HERE)/damage_database.tcl > $(SELFTEST)/hold_share/damage.log 2>&1 || { tail -5 $(SELFTEST)/hold_share/damage.log; exit 1; }
	@$(call EXPECT,hold_share,SLICE_ODB=$(SELFTEST)/hold_share/tdf_slice.odb,^FAIL tdf_slice hold cells cover,limit)

# The north-east partition moved 3.24 um east at the top
selftest-partition-outline: $(INPUTS)
	@mkdir -p $(SELFTEST)/partition_outline
	@FAULT=channel DATABASE=$(TOP_ODB) OUTPUT=$(SELFTEST)/partition_outline/tdf_top.odb \
	  $(OPENROAD) $(HERE)/damage_database.tcl > $(SELFTEST)/partition_outline/damage.log 2>&1 || { tail -5 $(SELFTEST)/partition_outline/damage.log; exit 1; }
	@$(call EXPECT,partition_outline,TOP_ODB=$(SELFTEST)/partition_outline/tdf_top.odb,^FAIL channel of,between u_slice0 and u_slice1)
