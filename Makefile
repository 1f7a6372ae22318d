include tools/tools.mk

.DEFAULT_GOAL := all

BUILD := build
BUILD_DIR := $(BUILD)
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/projector.v
PNR_THREADS ?= 4
LANES ?= 16

DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
RTL := $(DESIGN_RTL)
BENCH := $(DESIGN_BENCH)
MODELS := models/fakeram7_128x64.v models/fakeregfile_128x64.v
FUNC_SDC := constraints/func.sdc
SDC := $(FUNC_SDC) constraints/shift.sdc constraints/common.sdc
CONFIG := signoff/projector.toml
SYNTH_LOG := $(BUILD)/synth.log
EQUIV_DIR := $(BUILD)/equiv
SIM_DIR := $(BUILD)/sim
TESTS ?= workload resets hazards limits review random

# ECO LAYOUT
# With ECO=clips the synthesis, view and check targets below work on the
# release 1.1 ECO: its patched sources, its netlist and its layout folders.
# Its route database comes from the ECO script, so every such call names it
# with -o, or flow.mk would start the stages over in the ECO's folder.
# SPEED GRADE
# With GRADE=1200 the synthesis, layout, view and check targets work on the
# 1.2 GHz grade: its own sources and constraints, release 1.1's bench, and
# its own build folders. Its layout settings file is read after release
# 1.0's and replaces only the values that the grade changes.
GRADE ?=
ifneq ($(GRADE),)
GRADE_SRC := grade$(GRADE)
GRADE_DIR := $(BUILD)/grade$(GRADE)
RTL := $(addprefix $(GRADE_SRC)/,$(DESIGN_RTL))
BENCH := $(addprefix $(BUILD)/eco/clips/src/,$(DESIGN_BENCH))
FUNC_SDC := $(GRADE_SRC)/constraints/func.sdc
SDC := $(FUNC_SDC) constraints/shift.sdc constraints/common.sdc
FLOW_SDC := $(GRADE_SRC)/constraints/flow.sdc
CONFIG := signoff/projector_$(GRADE).toml
SYNTH_DIR := $(GRADE_DIR)/synth
NETLIST := $(SYNTH_DIR)/projector.v
SYNTH_LOG := $(GRADE_DIR)/synth.log
EQUIV_DIR := $(GRADE_DIR)/equiv
SIM_DIR := $(GRADE_DIR)/sim
override PNR_DIR := $(GRADE_DIR)/pnr
override VIEWS_DIR := $(GRADE_DIR)/views
FLOW_SETTINGS := $(GRADE_SRC)/flow/settings.tcl
OUTLINE_DEF := $(BUILD)/pnr/projector.def
export FLOW_SETTINGS OUTLINE_DEF

# Synthesis builds for 92% of the period. At 100% the placed adders lost up
# to 50 ps to wires that the estimate does not foresee (runs/trial_1200.rst).
SYNTH_AIM := 0.92
export SYNTH_AIM

# The router writes the timing views from its own timing, which takes the
# minimum delay of AO32 cells 13 ps shorter than sign-off's timer does, and
# an AO32 on a port path then makes the view disagree with sign-off. The
# grade builds without AO32 (1.2% more cells), as its layout settings do.
SYNTH_DONT_USE := AO32x*_ASAP7*
export SYNTH_DONT_USE

# The final database is written from the timing ECO's stage.
FINAL_SOURCE_STAGE := eco

# The bench runs at the grade's period, as sign-off runs it.
SIM_PLUSARGS := +period_ns=0.833
endif

# COMPACT SLICE
# With COMPACT=1 the synthesis, layout, view and check targets work on
# release 3.0, the compact slice: release 1.0's RTL with release 1.1's patch
# and its own saturation change, release 1.0's constraints, release 1.1's and
# 2.1's patched bench, and its own build folders. Its layout settings file is
# read after release 1.0's and replaces only the values that it changes.
COMPACT ?=
ifneq ($(COMPACT),)
COMPACT_BUILD := $(BUILD)/compact
RTL := $(addprefix $(COMPACT_BUILD)/src/,$(DESIGN_RTL))
BENCH := $(addprefix $(BUILD)/eco/clipsat/src/,$(DESIGN_BENCH))
CONFIG := signoff/projector_compact.toml
SYNTH_DIR := $(COMPACT_BUILD)/synth
NETLIST := $(SYNTH_DIR)/projector.v
SYNTH_LOG := $(COMPACT_BUILD)/synth.log
EQUIV_DIR := $(COMPACT_BUILD)/equiv
SIM_DIR := $(COMPACT_BUILD)/sim
override PNR_DIR := $(COMPACT_BUILD)/pnr
override VIEWS_DIR := $(COMPACT_BUILD)/views
FLOW_SETTINGS := compact/flow/settings.tcl
PIN_ORDER_VIEW := views/projector.lef
export FLOW_SETTINGS
ROUTE_SOURCE_STAGE := cts_hold
FINAL_SOURCE_STAGE := hold
VIEW_EXTRA_SOURCES := eco/clips/rtl.patch compact/rtl.patch
endif

# LOW-POWER COMPACT SLICE
# With COMPACT_LP=1 the same targets work on release 3.1: release 3.0's
# sources with the bank clock gates added, release 3.0's layout settings
# followed by its own, and its own build folders.
COMPACT_LP ?=
ifneq ($(COMPACT_LP),)
COMPACT_LP_BUILD := $(BUILD)/compact_lp
RTL := $(addprefix $(COMPACT_LP_BUILD)/src/,rtl/bank_clock_gate.v $(DESIGN_RTL))
BENCH := $(addprefix $(BUILD)/eco/clipsat/src/,$(DESIGN_BENCH))
CONFIG := signoff/projector_compact_lp.toml
SYNTH_DIR := $(COMPACT_LP_BUILD)/synth
NETLIST := $(SYNTH_DIR)/projector.v
SYNTH_LOG := $(COMPACT_LP_BUILD)/synth.log
EQUIV_DIR := $(COMPACT_LP_BUILD)/equiv
SIM_DIR := $(COMPACT_LP_BUILD)/sim
override PNR_DIR := $(COMPACT_LP_BUILD)/pnr
override VIEWS_DIR := $(COMPACT_LP_BUILD)/views
FLOW_SETTINGS := compact/flow/settings.tcl compact_lp/flow/settings.tcl
PIN_ORDER_VIEW := views/projector.lef
export FLOW_SETTINGS
ROUTE_SOURCE_STAGE := cts_hold
FINAL_SOURCE_STAGE := rounds
VIEW_EXTRA_SOURCES := eco/clips/rtl.patch compact/rtl.patch compact_lp/rtl.patch eco/ahbfix/rtl.patch
endif

ECO ?=
ifneq ($(ECO),)
ECO_DIR := $(BUILD)/eco/$(ECO)
RTL := $(addprefix $(ECO_DIR)/src/,$(DESIGN_RTL))
BENCH := $(addprefix $(ECO_DIR)/src/,$(DESIGN_BENCH))
CONFIG := signoff/projector_$(if $(GRADE),$(GRADE)_)$(ECO).toml
SYNTH_DIR := $(ECO_DIR)/synth
NETLIST := $(SYNTH_DIR)/projector.v
SYNTH_LOG := $(ECO_DIR)/synth.log
EQUIV_DIR := $(ECO_DIR)/equiv
SIM_DIR := $(ECO_DIR)/sim
override PNR_DIR := $(ECO_DIR)/pnr
override VIEWS_DIR := $(ECO_DIR)/views
endif

.PHONY: all lint sim synth equiv equiv-synth signoff early early-synth ci clean

all: synth

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include scripts/ahbfix.mk
include scripts/eco.mk
include scripts/grade.mk
include scripts/clipsat.mk
include scripts/saturation.mk
include scripts/masks.mk
include scripts/compact.mk
include scripts/compact_saturation.mk
include scripts/compact_lp.mk
include scripts/congestion.mk
include scripts/compact_lp_activity.mk

PLACED_DEF := $(PNR_DIR)/place.def
PLACED_NETLIST := $(PNR_DIR)/place.v
FINAL_DEF := $(PNR_DIR)/projector.def
FINAL_GDS := $(PNR_DIR)/projector.gds

# LINT
# The kit's clock gate has no Verilog view, so lint and simulation get a
# model of its function written into the build folder.
$(BUILD)/cells/icg.v: Makefile
	mkdir -p $(@D)
	printf '%s\n' \
	    'module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	    '  reg enable_latch;' \
	    '  always @(*) if (!CLK) enable_latch = ENA | SE;' \
	    '  assign GCLK = CLK & enable_latch;' \
	    'endmodule' \
	    'module ICGx5_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' \
	    '  reg enable_latch;' \
	    '  always @(*) if (!CLK) enable_latch = ENA | SE;' \
	    '  assign GCLK = CLK & enable_latch;' \
	    'endmodule' > $@

lint: $(BUILD)/cells/icg.v
	$(LINT) --top projector --ours $(BUILD)/cells/icg.v $(addprefix --ours ,$(MODELS)) $(RTL)

# SIMULATION
sim: $(BUILD)/cells/icg.v
	mkdir -p $(SIM_DIR)
	for test in $(TESTS); do \
	    $(SIM) $(SIM_FLAGS) --top projector_tb $(BUILD)/cells/icg.v $(MODELS) $(RTL) $(BENCH) +test=$$test $(SIM_PLUSARGS) \
	        > $(SIM_DIR)/$$test.log 2>&1 || { tail -5 $(SIM_DIR)/$$test.log; exit 1; }; \
	    echo "$$test: $$(grep -E '^(FIGURE|BENCH)' $(SIM_DIR)/$$test.log | tr '\n' ' ')"; \
	    grep -q '^BENCH PASS' $(SIM_DIR)/$$test.log || exit 1; \
	done

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) $(SYNTH_SCRIPT) $(TECH_LEF)
	mkdir -p $(dir $(SYNTH_LOG))
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(LANES) $(FUNC_SDC) $(TECH_DIR) $(RTL) > $(SYNTH_LOG) 2>&1 \
	    || (tail -20 $(SYNTH_LOG); exit 1)
	grep -E 'FLOW-040|SLVT' $(SYNTH_LOG)

# EQUIVALENCE
$(PLACED_NETLIST): $(PNR_DIR)/place.odb scripts/write_netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) $(PNR_FLAGS) scripts/write_netlist.tcl

equiv-synth: $(NETLIST)
	$(EQUIV) $(NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth $(RTL)

equiv: $(PLACED_NETLIST)
	$(EQUIV) $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/placed $(RTL)

# SIGN-OFF
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

early-synth: $(NETLIST)
	signoff run $(CONFIG) --early $(NETLIST) --out $(BUILD)/signoff_early

# LAYOUTS SIDE BY SIDE
# The six layouts are built in two streams at PNR_THREADS each before any
# whole sign-off runs. Levels that start from another level's final database
# or DEF follow it in the same stream: releases 1.1 and 2.0 start from
# release 1.0 and 2.1 from 2.0 in one stream, and 3.0, whose pins follow
# release 1.0's committed abstract, and 3.1 in the other. The technology LEF
# both streams read is made first.
SIGNOFF_TIMES := $(BUILD)/signoff_times.txt
timed = start=$$(date +%s); $(2); code=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$code" >> $(SIGNOFF_TIMES); test $$code -eq 0

.PHONY: signoff-layouts layouts-first layouts-second

signoff-layouts:
	$(MAKE) tech
	$(MAKE) -j2 layouts-first layouts-second

layouts-first:
	$(call timed,layout 1.0,$(MAKE) final views)
	$(call timed,layout 1.1,$(MAKE) clips-views)
	$(call timed,layout 2.0,$(MAKE) grade-views)
	$(call timed,layout 2.1,$(MAKE) clipsat-views)

layouts-second:
	$(call timed,layout 3.0,$(MAKE) compact-views)
	$(call timed,layout 3.1,$(MAKE) compact-lp-views)

# WHOLE SIGN-OFFS ONE AT A TIME
# The feed points are checked against the floorplan first. The whole run
# comes before the own checks, so that the routed clock check reads its
# extracted parasitics. Release 1.0 is signed off first, then the clips ECO,
# which starts from its final database, then the 1.2 GHz grade, which keeps
# its outline and pins, then release 2.1, the metal-only edit of the
# grade's final database, then the compact slice, a layout of its own in
# the accelerator's 150 x 120 um slot, and last the low-power slice in the
# same slot. Every part runs even when an earlier one fails, and the time of
# each part is written to $(SIGNOFF_TIMES).
signoff:
	mkdir -p $(BUILD)
	rm -f $(SIGNOFF_TIMES)
	status=0; \
	$(call timed,layouts,$(MAKE) signoff-layouts) || status=1; \
	$(call timed,sign-off 1.0,$(MAKE) signoff-1.0) || status=1; \
	$(call timed,sign-off 1.1,$(MAKE) clips-signoff) || status=1; \
	$(call timed,sign-off 2.0,$(MAKE) grade-signoff) || status=1; \
	$(call timed,sign-off 2.1,$(MAKE) clipsat-signoff) || status=1; \
	$(call timed,sign-off 3.0,$(MAKE) compact-signoff) || status=1; \
	$(call timed,sign-off 3.1,$(MAKE) compact-lp-signoff) || status=1; \
	cat $(SIGNOFF_TIMES); \
	exit $$status

.PHONY: signoff-1.0

signoff-1.0: $(FINAL_GDS) views
	status=0; \
	$(MAKE) check-power-sources check-power-sources-bad || status=1; \
	signoff run $(CONFIG) || status=1; \
	$(MAKE) checks checks-bad check-floorplan check-floorplan-bad check-gds-layers check-gds-layers-bad \
	    check-views-timing check-views-timing-bad check-views-lef check-views-lef-bad || status=1; \
	exit $$status

ci:
	.ci/run

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth.log $(BUILD)/equiv $(BUILD)/sim $(BUILD)/cells
