COMPACT_DIR := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_PNR := $(COMPACT_DIR)/pnr
COMPACT_VIEWS := $(COMPACT_DIR)/views
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_CONFIG := signoff/projector_compact.toml
COMPACT_RTL_PATCH := compact/rtl.patch
COMPACT_MAKE = $(MAKE) COMPACT=1

.PHONY: compact-sources compact-design compact-synth compact-place compact-final compact-views compact-fault

# SOURCES
# Release 1.0's RTL with release 1.1's patch and the compact slice's own
# saturation change on top. The bench and model are release 2.1's: the
# locked bench with release 1.1's and 2.1's bench patches. As for the other
# patched levels, a copy is made again only when the content of its sources
# or patches changes.
$(COMPACT_DIR)/rtl.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*)) $(CLIPS_RTL_PATCH) $(COMPACT_RTL_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_SRC)/rtl.done: $(COMPACT_DIR)/rtl.sha
	rm -rf $(COMPACT_SRC)/rtl
	mkdir -p $(COMPACT_SRC)
	cp -r rtl $(COMPACT_SRC)/
	patch -d $(COMPACT_SRC) -p1 --quiet --no-backup-if-mismatch < $(CLIPS_RTL_PATCH)
	patch -d $(COMPACT_SRC) -p1 --quiet --no-backup-if-mismatch < $(COMPACT_RTL_PATCH)
	touch $@

$(addprefix $(COMPACT_SRC)/,$(DESIGN_RTL)): $(COMPACT_SRC)/rtl.done ;

compact-sources: $(COMPACT_SRC)/rtl.done $(CLIPSAT_SRC)/bench.done

# A planted fault of the compact slice goes onto a fresh copy of its RTL.
compact-fault: compact-sources
	@test -n "$(FAULT)" || { echo "compact-fault needs FAULT=PATCH"; exit 1; }
	patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch < $(FAULT)
	rm -f $(COMPACT_DIR)/rtl.sha

# DESIGN DESCRIPTION
compact-design: $(COMPACT_DESIGN)

$(COMPACT_DESIGN): design.json scripts/eco_design.py $(COMPACT_SRC)/rtl.done $(CLIPSAT_SRC)/bench.done
	$(PYTHON) scripts/eco_design.py design.json $(CLIPSAT_SRC) $@ --rtl-dir $(COMPACT_SRC) --run +test=clips

# LAYOUT
compact-synth: $(COMPACT_SRC)/rtl.done
	$(COMPACT_MAKE) synth

compact-place: $(COMPACT_SRC)/rtl.done
	$(COMPACT_MAKE) place

compact-final: $(COMPACT_SRC)/rtl.done
	$(COMPACT_MAKE) final

compact-views: compact-final
	$(COMPACT_MAKE) views

# CHECKS
# The compact slice has its own floorplan and clock tree, so it runs every
# check of release 1.0. Its floorplan check holds the slot's die and core,
# and its bad case is the placed layout with a die of 150.5 um.
COMPACT_POWER_CHECKS := check-power-sources check-power-sources-bad
COMPACT_CHECKS := check-floorplan check-power-sources check-clock-tree check-clock-tree-routed check-slvt \
	grid-tracks check-scan-shift check-reset-x check-gds-layers check-views-timing check-views-lef \
	compact-saturation compact-saturation-netlist
COMPACT_CHECKS_BAD := check-floorplan-slot-bad check-power-sources-bad check-clock-tree-bad check-slvt-bad \
	grid-tracks-bad check-scan-shift-bad check-reset-x-bad check-gate-assertions-bad check-gds-layers-bad \
	check-views-timing-bad check-views-lef-bad compact-saturation-bad

.PHONY: compact-checks compact-checks-bad compact-signoff compact-picture check-floorplan-slot-bad

check-floorplan-slot-bad: $(PNR_DIR)/place.odb
	mkdir -p $(CHECKS_DIR)/slot_bad
	$(PYTHON) tests/cases/widen_die.py $(PNR_DIR)/place.def $(CHECKS_DIR)/slot_bad/place.def 0.5
	cp $(PNR_DIR)/floorplan.txt $(CHECKS_DIR)/slot_bad/
	! CHECK_DIR=$(CHECKS_DIR)/slot_bad $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/slot_bad.log 2>&1
	grep '^FAIL die 0.000 0.000 150.500 120.000 differs from the slot' $(CHECKS_DIR)/slot_bad.log

ifeq ($(COMPACT),)

compact-checks: compact-views
	$(COMPACT_MAKE) -k $(COMPACT_CHECKS)

compact-checks-bad: compact-views
	$(COMPACT_MAKE) -k $(COMPACT_CHECKS_BAD)

# SIGN-OFF
# The feed points are checked against the compact floorplan first, and the
# own checks follow the whole run, so that the routed clock check reads its
# extracted parasitics. Every part runs even when an earlier one fails.
compact-signoff:
	status=0; \
	$(MAKE) final || status=1; \
	$(MAKE) compact-views || status=1; \
	$(MAKE) compact-synth compact-design || status=1; \
	$(COMPACT_MAKE) $(COMPACT_POWER_CHECKS) || status=1; \
	signoff run $(COMPACT_CONFIG) || status=1; \
	$(COMPACT_MAKE) -k $(filter-out $(COMPACT_POWER_CHECKS),$(COMPACT_CHECKS) $(COMPACT_CHECKS_BAD)) \
	    || status=1; \
	exit $$status

else

# The compact slice runs release 2.1's patched bench.
sim check-gate-assertions-bad: $(BENCH)

endif
