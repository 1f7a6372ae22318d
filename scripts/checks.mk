CHECKS_DIR := $(dir $(PNR_DIR))checks
PARASITICS_DIR := $(BUILD_DIR)/signoff/$(basename $(notdir $(CONFIG)))/parasitics
SCAN_MODELS := $(addprefix --macro-model ,models/fakeram7_128x64.v models/fakeregfile_128x64.v)

.PHONY: checks checks-bad
.PHONY: check-clock-tree check-clock-tree-routed check-clock-tree-bad
.PHONY: check-slvt check-slvt-bad grid-tracks grid-tracks-bad
.PHONY: check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad
.PHONY: check-gate-assertions-bad
.PHONY: power-sources check-power-sources check-power-sources-bad

checks: check-clock-tree check-clock-tree-routed check-slvt grid-tracks check-scan-shift check-reset-x
checks-bad: check-clock-tree-bad check-slvt-bad grid-tracks-bad check-scan-shift-bad check-reset-x-bad \
    check-gate-assertions-bad

# Each bad case must fail, and fail on the fault that it carries, so its
# target succeeds only when the check exits non-zero with the expected line.

# CLOCK TREE
check-clock-tree: $(PNR_DIR)/cts.odb
	CLOCK_DB=$< $(PNR) $(PNR_FLAGS) scripts/check_clock_tree.tcl

# The routed database takes sign-off's extracted parasitics once a whole run
# has written them, and placement estimates until then.
check-clock-tree-routed: $(PNR_DIR)/final.odb
	CLOCK_DB=$< CLOCK_SPEF=$(wildcard $(PARASITICS_DIR)) $(PNR) $(PNR_FLAGS) scripts/check_clock_tree.tcl

check-clock-tree-bad: $(PNR_DIR)/place.odb
	mkdir -p $(CHECKS_DIR)
	! CLOCK_DB=$< $(PNR) $(PNR_FLAGS) scripts/check_clock_tree.tcl > $(CHECKS_DIR)/clock_tree_bad.log 2>&1
	grep -E '^FAIL (no clock tree on clk|clk ss: insertion)' $(CHECKS_DIR)/clock_tree_bad.log

# VT SHARE
check-slvt: $(PNR_DIR)/final.odb
	VT_NETLIST=$(VIEWS_DIR)/projector.v $(OPENROAD) -no_splash -exit scripts/check_slvt.tcl

check-slvt-bad: $(PNR_DIR)/final.odb
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/force_slvt.py $(VIEWS_DIR)/projector.v $(CHECKS_DIR)/slvt_forced.v
	! VT_NETLIST=$(CHECKS_DIR)/slvt_forced.v $(OPENROAD) -no_splash -exit scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt_bad.log 2>&1
	grep '^FAIL SLVT share' $(CHECKS_DIR)/slvt_bad.log

# GRID TRACKS
grid-tracks: $(PNR_DIR)/final.odb
	GRID_DEF=$(PNR_DIR)/projector.def $(OPENROAD) -no_splash -exit scripts/grid_tracks.tcl

grid-tracks-bad: $(PNR_DIR)/final.odb
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/strip_grid.py $(PNR_DIR)/projector.def $(CHECKS_DIR)/grid_stripped.def
	! GRID_DEF=$(CHECKS_DIR)/grid_stripped.def $(OPENROAD) -no_splash -exit scripts/grid_tracks.tcl > $(CHECKS_DIR)/grid_bad.log 2>&1
	grep '^FAIL no grid shape on M5' $(CHECKS_DIR)/grid_bad.log

# SCAN SHIFT
check-scan-shift: $(PNR_DIR)/final.odb tb/scan_shift_tb.sv scripts/scan_shift.py
	SIMULATOR="$(SIM4)" $(PYTHON) scripts/scan_shift.py $(VIEWS_DIR)/projector.v $(PNR_DIR)/scan_chains.txt \
	    $(CHECKS_DIR)/scan $(SCAN_MODELS)

check-scan-shift-bad: $(PNR_DIR)/final.odb tb/scan_shift_tb.sv scripts/scan_shift.py
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/break_scan_chain.py $(VIEWS_DIR)/projector.v $(PNR_DIR)/scan_chains.txt $(CHECKS_DIR)/scan_broken.v
	! SIMULATOR="$(SIM4)" $(PYTHON) scripts/scan_shift.py $(CHECKS_DIR)/scan_broken.v $(PNR_DIR)/scan_chains.txt \
	    $(CHECKS_DIR)/scan_bad $(SCAN_MODELS) > $(CHECKS_DIR)/scan_bad.log 2>&1
	grep -E '^SCAN chain 5 .* errors [1-9]' $(CHECKS_DIR)/scan_bad.log

# FOUR-STATE RESET
check-reset-x: $(BUILD)/cells/icg.v tb/reset_x_tb.sv
	SIMULATOR="$(SIM4)" scripts/reset_x.sh $(CHECKS_DIR)/reset $(BUILD)/cells/icg.v $(MODELS) $(RTL)

check-reset-x-bad: $(BUILD)/cells/icg.v tb/reset_x_tb.sv
	rm -rf $(CHECKS_DIR)/reset_bad
	$(PYTHON) tests/cases/drop_reset.py $(CHECKS_DIR)/reset_bad/rtl $(RTL)
	! SIMULATOR="$(SIM4)" scripts/reset_x.sh $(CHECKS_DIR)/reset_bad $(BUILD)/cells/icg.v $(MODELS) \
	    $(addprefix $(CHECKS_DIR)/reset_bad/rtl/,$(notdir $(RTL))) > $(CHECKS_DIR)/reset_bad.log 2>&1
	grep '^RESET sum_valid is x' $(CHECKS_DIR)/reset_bad.log

# CLOCK GATE ASSERTIONS
# The bench passes with them on every run, so the bad case holds the lane
# clock gate open and must fail on the lane assertion.
check-gate-assertions-bad: $(BUILD)/cells/icg.v
	rm -rf $(CHECKS_DIR)/gate_bad
	$(PYTHON) tests/cases/open_lane_gate.py $(CHECKS_DIR)/gate_bad/rtl $(RTL)
	! $(SIM) $(SIM_FLAGS) --top projector_tb $(BUILD)/cells/icg.v $(MODELS) \
	    $(addprefix $(CHECKS_DIR)/gate_bad/rtl/,$(notdir $(RTL))) $(BENCH) +test=workload \
	    > $(CHECKS_DIR)/gate_bad.log 2>&1
	grep -m 1 'lanes_idle_gated' $(CHECKS_DIR)/gate_bad.log

# FEED POINTS
# The power sources in the sign-off configuration are generated from the
# floorplan. The check fails when the committed list no longer matches it,
# and power-sources writes the list anew.
power-sources: $(PNR_DIR)/floorplan.odb
	$(PYTHON) scripts/power_sources.py $(PNR_DIR)/floorplan.def --write $(CONFIG)

check-power-sources: $(PNR_DIR)/floorplan.odb
	$(PYTHON) scripts/power_sources.py $(PNR_DIR)/floorplan.def --check $(CONFIG)

check-power-sources-bad: $(PNR_DIR)/floorplan.odb
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) tests/cases/move_strap.py $(PNR_DIR)/floorplan.def $(CHECKS_DIR)/strap_moved.def
	! $(PYTHON) scripts/power_sources.py $(CHECKS_DIR)/strap_moved.def --check $(CONFIG) > $(CHECKS_DIR)/power_sources_bad.log 2>&1
	grep '^FAIL power sources' $(CHECKS_DIR)/power_sources_bad.log
