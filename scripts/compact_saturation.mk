COMPACT_SATURATION_DIR := $(COMPACT_DIR)/saturation
COMPACT_SATURATION_BENCH := model/projector_model.sv compact/tests/saturation_tb.sv
COMPACT_SATURATION_NETLIST ?= $(COMPACT_VIEWS)/projector.v
COMPACT_SATURATION_WRAPPING_NETLIST := $(CLIPS_VIEWS)/projector.v

.PHONY: compact-saturation compact-saturation-netlist compact-saturation-bad compact-saturation-netlist-bad

# SATURATION BENCH
# Release 2.1's runs at the compact slice's clock, with the count deposited
# into the RTL register or into the netlist's 32 count flops by name. The bad
# cases are release 1.1's RTL and routed netlist, whose count wraps, and each
# must fail on the first clipped write from 2^32 - 1.
compact-saturation: $(COMPACT_SRC)/rtl.done $(BUILD)/cells/icg.v
	rm -rf $(COMPACT_SATURATION_DIR)/rtl
	mkdir -p $(COMPACT_SATURATION_DIR)/rtl
	$(SATURATION_RTL_SIM) $(addprefix $(COMPACT_SRC)/,$(DESIGN_RTL)) $(COMPACT_SATURATION_BENCH) \
	    > $(COMPACT_SATURATION_DIR)/rtl/sim.log 2>&1 || { grep -E '^(SATURATION|BENCH)' $(COMPACT_SATURATION_DIR)/rtl/sim.log; \
	    tail -5 $(COMPACT_SATURATION_DIR)/rtl/sim.log; exit 1; }
	grep -E '^(SATURATION|BENCH)' $(COMPACT_SATURATION_DIR)/rtl/sim.log
	grep -q '^SATURATION PASS' $(COMPACT_SATURATION_DIR)/rtl/sim.log
	grep -q '^BENCH PASS' $(COMPACT_SATURATION_DIR)/rtl/sim.log

compact-saturation-netlist:
	$(call saturation_cells,$(COMPACT_SATURATION_NETLIST),$(COMPACT_SATURATION_DIR)/netlist)
	$(SATURATION_NETLIST_SIM) $(COMPACT_SATURATION_DIR)/netlist/cells.v $(COMPACT_SATURATION_DIR)/netlist/cells_extra.v \
	    $(MODELS) $(COMPACT_SATURATION_NETLIST) $(COMPACT_SATURATION_BENCH) > $(COMPACT_SATURATION_DIR)/netlist/sim.log 2>&1 \
	    || { grep -E '^(SATURATION|BENCH)' $(COMPACT_SATURATION_DIR)/netlist/sim.log; \
	    tail -5 $(COMPACT_SATURATION_DIR)/netlist/sim.log; exit 1; }
	grep -E '^(SATURATION|BENCH)' $(COMPACT_SATURATION_DIR)/netlist/sim.log
	grep -q '^SATURATION PASS' $(COMPACT_SATURATION_DIR)/netlist/sim.log
	grep -q '^BENCH PASS' $(COMPACT_SATURATION_DIR)/netlist/sim.log

compact-saturation-bad: $(CLIPS_SRC)/rtl.done $(BUILD)/cells/icg.v
	rm -rf $(COMPACT_SATURATION_DIR)/rtl_bad
	mkdir -p $(COMPACT_SATURATION_DIR)/rtl_bad
	! $(SATURATION_RTL_SIM) $(addprefix $(CLIPS_SRC)/,$(DESIGN_RTL)) $(COMPACT_SATURATION_BENCH) \
	    > $(COMPACT_SATURATION_DIR)/rtl_bad/sim.log 2>&1
	grep -E '^(SATURATION FAIL|BENCH)' $(COMPACT_SATURATION_DIR)/rtl_bad/sim.log | head -3
	grep -q '^BENCH FAIL' $(COMPACT_SATURATION_DIR)/rtl_bad/sim.log
	grep -q '$(SATURATION_WRAP)' $(COMPACT_SATURATION_DIR)/rtl_bad/sim.log

compact-saturation-netlist-bad:
	$(call saturation_cells,$(COMPACT_SATURATION_WRAPPING_NETLIST),$(COMPACT_SATURATION_DIR)/netlist_bad)
	! $(SATURATION_NETLIST_SIM) $(COMPACT_SATURATION_DIR)/netlist_bad/cells.v $(COMPACT_SATURATION_DIR)/netlist_bad/cells_extra.v \
	    $(MODELS) $(COMPACT_SATURATION_WRAPPING_NETLIST) $(COMPACT_SATURATION_BENCH) \
	    > $(COMPACT_SATURATION_DIR)/netlist_bad/sim.log 2>&1
	grep -E '^(SATURATION FAIL|BENCH)' $(COMPACT_SATURATION_DIR)/netlist_bad/sim.log | head -3
	grep -q '^BENCH FAIL' $(COMPACT_SATURATION_DIR)/netlist_bad/sim.log
	grep -q '$(SATURATION_WRAP)' $(COMPACT_SATURATION_DIR)/netlist_bad/sim.log
