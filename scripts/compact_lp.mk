COMPACT_LP_DIR := $(BUILD)/compact_lp
COMPACT_LP_SRC := $(COMPACT_LP_DIR)/src
COMPACT_LP_PNR := $(COMPACT_LP_DIR)/pnr
COMPACT_LP_VIEWS := $(COMPACT_LP_DIR)/views
COMPACT_LP_DESIGN := $(COMPACT_LP_DIR)/design.json
COMPACT_LP_CONFIG := signoff/projector_compact_lp.toml
COMPACT_LP_RTL_PATCH := compact_lp/rtl.patch
COMPACT_LP_RTL_FILES := rtl/bank_clock_gate.v $(DESIGN_RTL)
COMPACT_LP_MAKE = $(MAKE) COMPACT_LP=1

.PHONY: compact-lp-sources compact-lp-design compact-lp-synth compact-lp-place compact-lp-final compact-lp-views
.PHONY: compact-lp-fault

# SOURCES
# Release 3.0's sources with the bank clock gates and the AHB-Lite mend on
# top. A copy is made again only when the content of its sources or patches
# changes.
$(COMPACT_LP_DIR)/rtl.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*)) $(CLIPS_RTL_PATCH) $(COMPACT_RTL_PATCH) $(COMPACT_LP_RTL_PATCH) $(AHBFIX_RTL_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_LP_SRC)/rtl.done: $(COMPACT_LP_DIR)/rtl.sha
	rm -rf $(COMPACT_LP_SRC)/rtl
	mkdir -p $(COMPACT_LP_SRC)
	cp -r rtl $(COMPACT_LP_SRC)/
	patch -d $(COMPACT_LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(CLIPS_RTL_PATCH)
	patch -d $(COMPACT_LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(COMPACT_RTL_PATCH)
	patch -d $(COMPACT_LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(COMPACT_LP_RTL_PATCH)
	patch -d $(COMPACT_LP_SRC) -p1 --quiet --no-backup-if-mismatch < $(AHBFIX_RTL_PATCH)
	touch $@

$(addprefix $(COMPACT_LP_SRC)/,$(COMPACT_LP_RTL_FILES)): $(COMPACT_LP_SRC)/rtl.done ;

compact-lp-sources: $(COMPACT_LP_SRC)/rtl.done $(CLIPSAT_SRC)/bench.done

# A planted fault of the low-power slice goes onto a fresh copy of its RTL.
compact-lp-fault: compact-lp-sources
	@test -n "$(FAULT)" || { echo "compact-lp-fault needs FAULT=PATCH"; exit 1; }
	patch -d $(COMPACT_LP_SRC) -p1 --no-backup-if-mismatch < $(FAULT)
	rm -f $(COMPACT_LP_DIR)/rtl.sha

# DESIGN DESCRIPTION
compact-lp-design: $(COMPACT_LP_DESIGN)

$(COMPACT_LP_DESIGN): design.json scripts/eco_design.py $(COMPACT_LP_SRC)/rtl.done $(CLIPSAT_SRC)/bench.done
	$(PYTHON) scripts/eco_design.py design.json $(CLIPSAT_SRC) $@ --rtl-dir $(COMPACT_LP_SRC) --run +test=clips \
	    --add-file rtl/bank_clock_gate.v

# LAYOUT
compact-lp-synth: $(COMPACT_LP_SRC)/rtl.done
	$(COMPACT_LP_MAKE) synth

compact-lp-place: $(COMPACT_LP_SRC)/rtl.done
	$(COMPACT_LP_MAKE) place

compact-lp-final: $(COMPACT_LP_SRC)/rtl.done
	$(COMPACT_LP_MAKE) final

compact-lp-views: compact-lp-final
	$(COMPACT_LP_MAKE) views

# CHECKS
# The low-power slice places its cells and clock tree again, so it runs every
# check of release 3.0. Its floorplan check also holds the bank places and
# the M7 straps to release 3.0's final layout, with a bank moved by one site
# and the straps moved as bad cases.
COMPACT_LP_POWER_CHECKS := check-power-sources check-power-sources-bad
COMPACT_LP_CHECKS := check-floorplan check-power-sources check-clock-tree check-clock-tree-routed check-slvt \
	grid-tracks check-scan-shift check-reset-x check-gds-layers check-views-timing check-views-lef \
	compact-lp-saturation compact-lp-saturation-netlist compact-lp-activity compact-lp-activity-netlist
COMPACT_LP_CHECKS_BAD := check-floorplan-slot-bad check-floorplan-held-bad check-power-sources-bad \
	check-clock-tree-bad check-slvt-bad grid-tracks-bad check-scan-shift-bad check-reset-x-bad \
	check-gate-assertions-bad check-gds-layers-bad check-views-timing-bad check-views-lef-bad \
	compact-saturation-bad compact-lp-activity-bad compact-lp-activity-tied-bad compact-lp-activity-wide-bad

.PHONY: compact-lp-checks compact-lp-checks-bad compact-lp-signoff check-floorplan-held-bad
.PHONY: compact-lp-saturation compact-lp-saturation-netlist

check-floorplan-held-bad: $(PNR_DIR)/place.odb
	mkdir -p $(CHECKS_DIR)/bank_moved $(CHECKS_DIR)/straps_moved
	$(PYTHON) tests/cases/edit_placed_def.py $(PNR_DIR)/place.def $(CHECKS_DIR)/bank_moved/place.def \
	    move-instance 'g_image_bank[2].u_image_bank.u_sram' 0.054 0
	$(PYTHON) tests/cases/move_strap.py $(PNR_DIR)/place.def $(CHECKS_DIR)/straps_moved/place.def
	for case in bank_moved straps_moved; do \
	    cp $(PNR_DIR)/floorplan.txt $(CHECKS_DIR)/$$case/ || exit 1; \
	    ! CHECK_DIR=$(CHECKS_DIR)/$$case $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	        > $(CHECKS_DIR)/$$case.log 2>&1 || exit 1; \
	done
	grep '^FAIL bank g_image_bank\[2\].u_image_bank.u_sram at .* held at' $(CHECKS_DIR)/bank_moved.log
	grep '^FAIL [0-9]* of [0-9]* M7 straps differ' $(CHECKS_DIR)/straps_moved.log

# SATURATION BENCH
# Release 3.0's, on the low-power RTL and final netlist. Its bad cases are
# release 3.0's, which do not depend on the level.
COMPACT_LP_SATURATION_DIR := $(COMPACT_LP_DIR)/saturation
COMPACT_LP_SATURATION_NETLIST ?= $(COMPACT_LP_VIEWS)/projector.v

compact-lp-saturation: $(COMPACT_LP_SRC)/rtl.done $(BUILD)/cells/icg.v
	rm -rf $(COMPACT_LP_SATURATION_DIR)/rtl
	mkdir -p $(COMPACT_LP_SATURATION_DIR)/rtl
	$(SATURATION_RTL_SIM) $(addprefix $(COMPACT_LP_SRC)/,$(COMPACT_LP_RTL_FILES)) $(COMPACT_SATURATION_BENCH) \
	    > $(COMPACT_LP_SATURATION_DIR)/rtl/sim.log 2>&1 || { grep -E '^(SATURATION|BENCH)' $(COMPACT_LP_SATURATION_DIR)/rtl/sim.log; \
	    tail -5 $(COMPACT_LP_SATURATION_DIR)/rtl/sim.log; exit 1; }
	grep -E '^(SATURATION|BENCH)' $(COMPACT_LP_SATURATION_DIR)/rtl/sim.log
	grep -q '^SATURATION PASS' $(COMPACT_LP_SATURATION_DIR)/rtl/sim.log
	grep -q '^BENCH PASS' $(COMPACT_LP_SATURATION_DIR)/rtl/sim.log

compact-lp-saturation-netlist:
	$(call saturation_cells,$(COMPACT_LP_SATURATION_NETLIST),$(COMPACT_LP_SATURATION_DIR)/netlist)
	$(SATURATION_NETLIST_SIM) $(COMPACT_LP_SATURATION_DIR)/netlist/cells.v $(COMPACT_LP_SATURATION_DIR)/netlist/cells_extra.v \
	    $(MODELS) $(COMPACT_LP_SATURATION_NETLIST) $(COMPACT_SATURATION_BENCH) > $(COMPACT_LP_SATURATION_DIR)/netlist/sim.log 2>&1 \
	    || { grep -E '^(SATURATION|BENCH)' $(COMPACT_LP_SATURATION_DIR)/netlist/sim.log; \
	    tail -5 $(COMPACT_LP_SATURATION_DIR)/netlist/sim.log; exit 1; }
	grep -E '^(SATURATION|BENCH)' $(COMPACT_LP_SATURATION_DIR)/netlist/sim.log
	grep -q '^SATURATION PASS' $(COMPACT_LP_SATURATION_DIR)/netlist/sim.log
	grep -q '^BENCH PASS' $(COMPACT_LP_SATURATION_DIR)/netlist/sim.log

ifeq ($(COMPACT_LP),)

compact-lp-checks: compact-lp-views
	$(COMPACT_LP_MAKE) -k $(COMPACT_LP_CHECKS)

compact-lp-checks-bad: compact-lp-views
	$(COMPACT_LP_MAKE) -k $(COMPACT_LP_CHECKS_BAD)

# SIGN-OFF
# The feed points are checked against the floorplan first, and the own
# checks follow the whole run, so that the routed clock check reads its
# extracted parasitics. Release 3.0's final layout comes first, since the
# frozen pins and the held floorplan are compared with it.
compact-lp-signoff:
	status=0; \
	$(MAKE) compact-final || status=1; \
	$(MAKE) compact-lp-views || status=1; \
	$(MAKE) compact-lp-synth compact-lp-design || status=1; \
	$(COMPACT_LP_MAKE) $(COMPACT_LP_POWER_CHECKS) || status=1; \
	signoff run $(COMPACT_LP_CONFIG) || status=1; \
	$(COMPACT_LP_MAKE) -k $(filter-out $(COMPACT_LP_POWER_CHECKS),$(COMPACT_LP_CHECKS) $(COMPACT_LP_CHECKS_BAD)) \
	    || status=1; \
	$(MAKE) -k ahbfix-reset ahbfix-reset-bad ahbfix-reset-unmended || status=1; \
	exit $$status

else

sim check-gate-assertions-bad: $(BENCH)

endif
