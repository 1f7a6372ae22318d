COMPACT_LP_ACTIVITY_DIR := $(COMPACT_LP_DIR)/activity
COMPACT_LP_ACTIVITY_BENCH := $(addprefix $(CLIPSAT_SRC)/,$(DESIGN_BENCH)) compact_lp/tests/activity_tb.sv
COMPACT_LP_ACTIVITY_NETLIST ?= $(COMPACT_LP_VIEWS)/projector.v
COMPACT_LP_ACTIVITY_UNGATED_NETLIST := $(COMPACT_VIEWS)/projector.v
COMPACT_LP_ACTIVITY_FAULT := compact_lp/faults/bank_gate_always_on.patch
COMPACT_LP_ACTIVITY_WIDE_FAULT := compact_lp/faults/enable_too_wide.patch
COMPACT_LP_ACTIVITY_SECONDS ?= 300

.PHONY: compact-lp-activity compact-lp-activity-netlist compact-lp-activity-bad compact-lp-activity-tied-bad
.PHONY: compact-lp-activity-wide-bad

# BANK ACTIVITY BENCH
# The locked bench runs the workload while every bank clock pin's rising
# edges are counted against the accesses that the row and tile transactions
# need, and cycle by cycle against the macro's own enable. The bad cases are
# release 3.0's netlist, whose 20 bank pins run in every cycle, the low-power
# RTL with the correction banks' read gates enabled for good, and the
# low-power RTL whose image chip enable and correction read enable also fire
# for entries of the other pass. Each must fail on exactly those pins, with
# the function intact.
COMPACT_LP_ACTIVITY_RTL_SIM = timeout $(COMPACT_LP_ACTIVITY_SECONDS) $(SIM4) activity_tb $(BUILD)/cells/icg.v $(MODELS)
COMPACT_LP_ACTIVITY_NETLIST_SIM = timeout $(COMPACT_LP_ACTIVITY_SECONDS) $(SIM4) activity_netlist_tb

# Passes when the log $(1) holds exactly $(2) failing pins, whose names match
# $(3) and whose lines all meet the awk condition $(4). The fields are $$6
# edges, $$8 expected accesses and $$10 enables, and cycles is the run's length.
define activity_expect_fail
grep -E '^(ACTIVITY FAIL|BENCH)' $(1)
grep -q '^BENCH FAIL: $(2) failing pins, 0 failing run checks, 0 bench mismatches$$' $(1)
test $$(grep -c '^ACTIVITY FAIL: ' $(1)) -eq $(2)
cycles=$$(sed -n 's/^ACTIVITY run: \([0-9]*\) cycles.*/\1/p' $(1)); \
    test -n "$$cycles" && \
    test $$(awk -v cycles=$$cycles '/^ACTIVITY FAIL: $(3) edges / && $(4) {count++} END {print count + 0}' $(1)) -eq $(2)
endef

compact-lp-activity: $(COMPACT_LP_SRC)/rtl.done $(CLIPSAT_SRC)/bench.done $(BUILD)/cells/icg.v
	rm -rf $(COMPACT_LP_ACTIVITY_DIR)/rtl
	mkdir -p $(COMPACT_LP_ACTIVITY_DIR)/rtl
	$(COMPACT_LP_ACTIVITY_RTL_SIM) $(addprefix $(COMPACT_LP_SRC)/,$(COMPACT_LP_RTL_FILES)) $(COMPACT_LP_ACTIVITY_BENCH) +test=workload \
	    > $(COMPACT_LP_ACTIVITY_DIR)/rtl/sim.log 2>&1 || { grep -E '^(ACTIVITY|BENCH)' $(COMPACT_LP_ACTIVITY_DIR)/rtl/sim.log; \
	    tail -5 $(COMPACT_LP_ACTIVITY_DIR)/rtl/sim.log; exit 1; }
	grep -E '^(FIGURE|ACTIVITY|BENCH)' $(COMPACT_LP_ACTIVITY_DIR)/rtl/sim.log
	grep -q '^ACTIVITY PASS' $(COMPACT_LP_ACTIVITY_DIR)/rtl/sim.log
	! grep -q '^BENCH FAIL' $(COMPACT_LP_ACTIVITY_DIR)/rtl/sim.log

compact-lp-activity-netlist: $(CLIPSAT_SRC)/bench.done
	$(call saturation_cells,$(COMPACT_LP_ACTIVITY_NETLIST),$(COMPACT_LP_ACTIVITY_DIR)/netlist)
	$(COMPACT_LP_ACTIVITY_NETLIST_SIM) $(COMPACT_LP_ACTIVITY_DIR)/netlist/cells.v $(COMPACT_LP_ACTIVITY_DIR)/netlist/cells_extra.v \
	    $(MODELS) $(COMPACT_LP_ACTIVITY_NETLIST) $(COMPACT_LP_ACTIVITY_BENCH) +test=workload \
	    > $(COMPACT_LP_ACTIVITY_DIR)/netlist/sim.log 2>&1 || { grep -E '^(ACTIVITY|BENCH)' $(COMPACT_LP_ACTIVITY_DIR)/netlist/sim.log; \
	    tail -5 $(COMPACT_LP_ACTIVITY_DIR)/netlist/sim.log; exit 1; }
	grep -E '^(FIGURE|ACTIVITY|BENCH)' $(COMPACT_LP_ACTIVITY_DIR)/netlist/sim.log
	grep -q '^ACTIVITY PASS' $(COMPACT_LP_ACTIVITY_DIR)/netlist/sim.log
	! grep -q '^BENCH FAIL' $(COMPACT_LP_ACTIVITY_DIR)/netlist/sim.log

compact-lp-activity-bad: $(CLIPSAT_SRC)/bench.done
	$(call saturation_cells,$(COMPACT_LP_ACTIVITY_UNGATED_NETLIST),$(COMPACT_LP_ACTIVITY_DIR)/netlist_bad)
	! $(COMPACT_LP_ACTIVITY_NETLIST_SIM) $(COMPACT_LP_ACTIVITY_DIR)/netlist_bad/cells.v $(COMPACT_LP_ACTIVITY_DIR)/netlist_bad/cells_extra.v \
	    $(MODELS) $(COMPACT_LP_ACTIVITY_UNGATED_NETLIST) $(COMPACT_LP_ACTIVITY_BENCH) +test=workload \
	    > $(COMPACT_LP_ACTIVITY_DIR)/netlist_bad/sim.log 2>&1
	$(call activity_expect_fail,$(COMPACT_LP_ACTIVITY_DIR)/netlist_bad/sim.log,20,.*,$$6 == cycles)

compact-lp-activity-tied-bad: $(COMPACT_LP_SRC)/rtl.done $(CLIPSAT_SRC)/bench.done $(BUILD)/cells/icg.v
	rm -rf $(COMPACT_LP_ACTIVITY_DIR)/tied
	mkdir -p $(COMPACT_LP_ACTIVITY_DIR)/tied/src
	cp -r $(COMPACT_LP_SRC)/rtl $(COMPACT_LP_ACTIVITY_DIR)/tied/src/
	patch -d $(COMPACT_LP_ACTIVITY_DIR)/tied/src -p1 --quiet --no-backup-if-mismatch < $(COMPACT_LP_ACTIVITY_FAULT)
	! $(COMPACT_LP_ACTIVITY_RTL_SIM) $(addprefix $(COMPACT_LP_ACTIVITY_DIR)/tied/src/,$(COMPACT_LP_RTL_FILES)) $(COMPACT_LP_ACTIVITY_BENCH) \
	    +test=workload > $(COMPACT_LP_ACTIVITY_DIR)/tied/sim.log 2>&1
	$(call activity_expect_fail,$(COMPACT_LP_ACTIVITY_DIR)/tied/sim.log,8,correction[0-7] rclk,$$6 == cycles)

# The wide enables keep every enable in step with its pin, so only the count
# against the transactions can catch them.
compact-lp-activity-wide-bad: $(COMPACT_LP_SRC)/rtl.done $(CLIPSAT_SRC)/bench.done $(BUILD)/cells/icg.v
	rm -rf $(COMPACT_LP_ACTIVITY_DIR)/wide
	mkdir -p $(COMPACT_LP_ACTIVITY_DIR)/wide/src
	cp -r $(COMPACT_LP_SRC)/rtl $(COMPACT_LP_ACTIVITY_DIR)/wide/src/
	patch -d $(COMPACT_LP_ACTIVITY_DIR)/wide/src -p1 --quiet --no-backup-if-mismatch < $(COMPACT_LP_ACTIVITY_WIDE_FAULT)
	! $(COMPACT_LP_ACTIVITY_RTL_SIM) $(addprefix $(COMPACT_LP_ACTIVITY_DIR)/wide/src/,$(COMPACT_LP_RTL_FILES)) $(COMPACT_LP_ACTIVITY_BENCH) \
	    +test=workload > $(COMPACT_LP_ACTIVITY_DIR)/wide/sim.log 2>&1
	$(call activity_expect_fail,$(COMPACT_LP_ACTIVITY_DIR)/wide/sim.log,12,(image[0-3] clk|correction[0-7] rclk),$$6 == $$10 && $$6 > $$8)
