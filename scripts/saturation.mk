SATURATION_DIR := $(CLIPSAT_DIR)/saturation
SATURATION_BENCH := model/projector_model.sv eco/clipsat/tests/saturation_tb.sv
SATURATION_NETLIST ?= $(CLIPSAT_VIEWS)/projector.v
SATURATION_RELEASED_NETLIST := $(GRADE_1200_DIR)/views/projector.v
SATURATION_SECONDS ?= 900
SATURATION_WRAP := ^SATURATION FAIL: clips 0xffffffff -> 0x00000000 after 1 clipped write, expected 0xffffffff

.PHONY: clipsat-saturation clipsat-saturation-netlist clipsat-saturation-bad clipsat-saturation-rtl-bad

# SATURATION BENCH
# The count is deposited a few clipped writes below 2^32 - 1 and 2^31 - 1,
# and at 2^32 - 1 with each bit cleared in turn, into the RTL register or
# into the netlist's 32 count flops by name. The bad cases are release 2.0's
# RTL and routed netlist, whose count wraps, and each must fail on the first
# clipped write from 2^32 - 1.
SATURATION_RTL_SIM = timeout $(SATURATION_SECONDS) $(SIM4) saturation_tb $(BUILD)/cells/icg.v $(MODELS)
SATURATION_NETLIST_SIM = timeout $(SATURATION_SECONDS) $(SIM4) saturation_netlist_tb

# Cell models for the netlist $(1), written into the work folder $(2) by the
# scan shift simulation's generator from the kit's Liberty.
define saturation_cells
test -f $(1) || { echo "$(1) is missing"; exit 1; }
rm -rf $(2)
mkdir -p $(2)
$(PYTHON) -c 'import sys; from pathlib import Path; sys.path.insert(0, "scripts"); import scan_shift; \
    masters = {master for master, name, pins in scan_shift.read_netlist(sys.argv[1])}; \
    scan_shift.write_cell_models(Path(sys.argv[2]), Path(sys.argv[3]), masters, sys.argv[4:])' \
    $(1) $(PLATFORM_DIR)/lib/NLDM $(2) $(MODELS)
endef

clipsat-saturation: $(CLIPSAT_SRC)/rtl.done $(BUILD)/cells/icg.v
	rm -rf $(SATURATION_DIR)/rtl
	mkdir -p $(SATURATION_DIR)/rtl
	$(SATURATION_RTL_SIM) $(addprefix $(CLIPSAT_SRC)/,$(DESIGN_RTL)) $(SATURATION_BENCH) \
	    > $(SATURATION_DIR)/rtl/sim.log 2>&1 || { grep -E '^(SATURATION|BENCH)' $(SATURATION_DIR)/rtl/sim.log; \
	    tail -5 $(SATURATION_DIR)/rtl/sim.log; exit 1; }
	grep -E '^(SATURATION|BENCH)' $(SATURATION_DIR)/rtl/sim.log
	grep -q '^SATURATION PASS' $(SATURATION_DIR)/rtl/sim.log
	grep -q '^BENCH PASS' $(SATURATION_DIR)/rtl/sim.log

clipsat-saturation-netlist:
	$(call saturation_cells,$(SATURATION_NETLIST),$(SATURATION_DIR)/netlist)
	$(SATURATION_NETLIST_SIM) $(SATURATION_DIR)/netlist/cells.v $(SATURATION_DIR)/netlist/cells_extra.v $(MODELS) \
	    $(SATURATION_NETLIST) $(SATURATION_BENCH) > $(SATURATION_DIR)/netlist/sim.log 2>&1 \
	    || { grep -E '^(SATURATION|BENCH)' $(SATURATION_DIR)/netlist/sim.log; tail -5 $(SATURATION_DIR)/netlist/sim.log; exit 1; }
	grep -E '^(SATURATION|BENCH)' $(SATURATION_DIR)/netlist/sim.log
	grep -q '^SATURATION PASS' $(SATURATION_DIR)/netlist/sim.log
	grep -q '^BENCH PASS' $(SATURATION_DIR)/netlist/sim.log

clipsat-saturation-bad:
	$(call saturation_cells,$(SATURATION_RELEASED_NETLIST),$(SATURATION_DIR)/netlist_bad)
	! $(SATURATION_NETLIST_SIM) $(SATURATION_DIR)/netlist_bad/cells.v $(SATURATION_DIR)/netlist_bad/cells_extra.v \
	    $(MODELS) $(SATURATION_RELEASED_NETLIST) $(SATURATION_BENCH) > $(SATURATION_DIR)/netlist_bad/sim.log 2>&1
	grep -E '^(SATURATION FAIL|BENCH)' $(SATURATION_DIR)/netlist_bad/sim.log | head -3
	grep -q '^BENCH FAIL' $(SATURATION_DIR)/netlist_bad/sim.log
	grep -q '$(SATURATION_WRAP)' $(SATURATION_DIR)/netlist_bad/sim.log

clipsat-saturation-rtl-bad: $(BUILD)/cells/icg.v
	rm -rf $(SATURATION_DIR)/rtl_bad
	mkdir -p $(SATURATION_DIR)/rtl_bad
	! $(SATURATION_RTL_SIM) $(addprefix $(GRADE_1200_SRC)/,$(DESIGN_RTL)) $(SATURATION_BENCH) \
	    > $(SATURATION_DIR)/rtl_bad/sim.log 2>&1
	grep -E '^(SATURATION FAIL|BENCH)' $(SATURATION_DIR)/rtl_bad/sim.log | head -3
	grep -q '^BENCH FAIL' $(SATURATION_DIR)/rtl_bad/sim.log
	grep -q '$(SATURATION_WRAP)' $(SATURATION_DIR)/rtl_bad/sim.log
