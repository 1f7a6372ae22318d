CLIPSAT_DIR := $(BUILD)/eco/clipsat
CLIPSAT_SRC := $(CLIPSAT_DIR)/src
CLIPSAT_PNR := $(CLIPSAT_DIR)/pnr
CLIPSAT_VIEWS := $(CLIPSAT_DIR)/views
CLIPSAT_DESIGN := $(CLIPSAT_DIR)/design.json
CLIPSAT_CONFIG := signoff/projector_1200_clipsat.toml
CLIPSAT_SCRIPT := eco/clipsat/eco.tcl
CLIPSAT_RTL_PATCH := eco/clipsat/rtl.patch
CLIPSAT_BENCH_PATCH := eco/clipsat/bench.patch
CLIPSAT_START := $(BUILD)/grade1200/pnr/final.odb
CLIPSAT_MAKE = $(MAKE) GRADE=1200 ECO=clipsat -o $(CLIPSAT_PNR)/eco.odb

.PHONY: clipsat-sources clipsat-design clipsat-synth clipsat-layout clipsat-final clipsat-views clipsat-fault
.PHONY: clipsat-picture clipsat-timing clipsat-floorplan clipsat-floorplan-bad clipsat-power-sources clipsat-power-sources-bad
.PHONY: clipsat-checks clipsat-checks-bad clipsat-signoff

# PATCHED SOURCES
# The grade's RTL with the saturating count and the AHB-Lite mend, and
# release 1.1's patched bench
# and model with the same rule. As for release 1.1, a copy is made again
# only when the content of its sources or patches changes.
$(CLIPSAT_DIR)/rtl.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard grade1200/rtl/*)) $(CLIPSAT_RTL_PATCH) $(AHBFIX_RTL_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLIPSAT_DIR)/bench.sha: FORCE
	@test -f $(CLIPSAT_BENCH_PATCH) || { echo "$(CLIPSAT_BENCH_PATCH) is missing, so the patched bench cannot be made"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard tb/* model/*)) $(CLIPS_BENCH_PATCH) $(CLIPSAT_BENCH_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLIPSAT_SRC)/rtl.done: $(CLIPSAT_DIR)/rtl.sha
	rm -rf $(CLIPSAT_SRC)/rtl
	mkdir -p $(CLIPSAT_SRC)
	cp -r grade1200/rtl $(CLIPSAT_SRC)/
	patch -d $(CLIPSAT_SRC) -p1 --quiet --no-backup-if-mismatch < $(CLIPSAT_RTL_PATCH)
	patch -d $(CLIPSAT_SRC) -p1 --quiet --no-backup-if-mismatch < $(AHBFIX_RTL_PATCH)
	touch $@

$(CLIPSAT_SRC)/bench.done: $(CLIPSAT_DIR)/bench.sha $(CLIPS_SRC)/bench.done
	rm -rf $(CLIPSAT_SRC)/tb $(CLIPSAT_SRC)/model
	mkdir -p $(CLIPSAT_SRC)
	cp -r $(CLIPS_SRC)/tb $(CLIPS_SRC)/model $(CLIPSAT_SRC)/
	patch -d $(CLIPSAT_SRC) -p1 --quiet --no-backup-if-mismatch < $(CLIPSAT_BENCH_PATCH)
	touch $@

$(addprefix $(CLIPSAT_SRC)/,$(DESIGN_RTL)): $(CLIPSAT_SRC)/rtl.done ;
$(addprefix $(CLIPSAT_SRC)/,$(DESIGN_BENCH)): $(CLIPSAT_SRC)/bench.done ;

clipsat-sources: $(CLIPSAT_SRC)/rtl.done $(CLIPSAT_SRC)/bench.done

# A planted fault of the patched design goes onto a fresh copy of the
# sources, and the checksums are dropped so that the next build copies again.
clipsat-fault: clipsat-sources
	@test -n "$(FAULT)" || { echo "clipsat-fault needs FAULT=PATCH"; exit 1; }
	patch -d $(CLIPSAT_SRC) -p1 --no-backup-if-mismatch < $(FAULT)
	rm -f $(CLIPSAT_DIR)/rtl.sha $(CLIPSAT_DIR)/bench.sha

# DESIGN DESCRIPTION
clipsat-design: $(CLIPSAT_DESIGN)

$(CLIPSAT_DESIGN): design.json scripts/eco_design.py $(CLIPSAT_SRC)/rtl.done $(CLIPSAT_SRC)/bench.done \
		grade1200/constraints/func.sdc
	$(PYTHON) scripts/eco_design.py design.json $(CLIPSAT_SRC) $@ \
	    --run +test=clips --clock clk=0.833 --sdc grade1200/constraints/func.sdc

ifeq ($(ECO),)

# REFERENCE NETLIST
clipsat-synth: $(CLIPSAT_SRC)/rtl.done
	$(GRADE_1200_MAKE) ECO=clipsat synth

# LAYOUT
# The edit starts from release 2.0's final database as make rebuilds it, and
# writes its result as the stage that the grade's final database is written
# from.
clipsat-layout:
	$(GRADE_1200_MAKE) final
	$(MAKE) $(CLIPSAT_PNR)/eco.odb

# The AHB-Lite mend is a second metal-only edit on the first one's database,
# kept as clipsat.odb, and writes the same stage.
$(CLIPSAT_PNR)/eco.odb: $(CLIPSAT_START) $(CLIPSAT_SCRIPT) $(AHBFIX_SCRIPT) eco/held_layers.tcl flow/settings.tcl flow/setup.tcl \
		grade1200/flow/settings.tcl
	mkdir -p $(@D)
	ECO_START=$(CLIPSAT_START) PNR_DIR=$(@D) FLOW_SETTINGS=grade1200/flow/settings.tcl \
	    OUTLINE_DEF=$(BUILD)/pnr/projector.def SDC_FILE=grade1200/constraints/flow.sdc \
	    $(PNR) $(PNR_FLAGS) -log $(@D)/eco.log $(CLIPSAT_SCRIPT)
	mv $(@D)/eco.odb $(@D)/clipsat.odb
	mv $(@D)/eco.def $(@D)/clipsat.def
	ECO_START=$(@D)/clipsat.odb PNR_DIR=$(@D) FLOW_SETTINGS=grade1200/flow/settings.tcl \
	    OUTLINE_DEF=$(BUILD)/pnr/projector.def SDC_FILE=grade1200/constraints/flow.sdc \
	    $(PNR) $(PNR_FLAGS) -log $(@D)/ahbfix.log $(AHBFIX_SCRIPT)

# The final database is made here, since the sub-make below takes the
# edit's database as given and would not remake it after a new edit.
$(CLIPSAT_PNR)/final.odb: $(CLIPSAT_PNR)/eco.odb flow/final.tcl flow/settings.tcl flow/setup.tcl grade1200/flow/settings.tcl
	PNR_DIR=$(@D) VIEWS_DIR=$(CLIPSAT_VIEWS) FLOW_SETTINGS=grade1200/flow/settings.tcl \
	    OUTLINE_DEF=$(BUILD)/pnr/projector.def SDC_FILE=grade1200/constraints/flow.sdc \
	    $(PNR) $(PNR_FLAGS) -log $(@D)/final.log flow/final.tcl

clipsat-final: clipsat-layout
	$(MAKE) $(CLIPSAT_PNR)/final.odb
	$(CLIPSAT_MAKE) final

clipsat-views: clipsat-final
	$(CLIPSAT_MAKE) views

# PICTURE
# The used spares and the wires of the nets routed again, around the edit.
clipsat-picture: $(CLIPSAT_PNR)/eco_spares.png

$(CLIPSAT_PNR)/eco_spares.png: $(CLIPSAT_PNR)/final.odb eco/clipsat/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r eco/clipsat/picture.py -rd layout=$(CLIPSAT_PNR)/projector.def \
	    -rd cells=$(CLIPSAT_PNR)/eco_cells.txt -rd nets=$(CLIPSAT_PNR)/eco_nets.txt -rd lef_dir=$(PLATFORM_DIR)/lef \
	    -rd out=$@

# TIMING OF THE EDIT
# Start and edited layout, one corner a session: setup at SS and hold at FF.
clipsat-timing: clipsat-layout
	for layout in start:$(CLIPSAT_START) edit:$(CLIPSAT_PNR)/eco.odb; do \
	    for corner in slow fast; do \
	        TIMING_DB=$${layout#*:} TIMING_CORNER=$$corner PNR_DIR=$(CLIPSAT_PNR) \
	        FLOW_SETTINGS=grade1200/flow/settings.tcl OUTLINE_DEF=$(BUILD)/pnr/projector.def \
	        SDC_FILE=grade1200/constraints/func.sdc \
	        $(PNR) $(PNR_FLAGS) -log $(CLIPSAT_PNR)/timing_$${layout%%:*}_$$corner.log eco/clipsat/timing.tcl \
	            > /dev/null || exit 1; \
	        grep -E '^(worst slack|tns)' $(CLIPSAT_PNR)/timing_$${layout%%:*}_$$corner.log | sed "s/^/$${layout%%:*} $$corner: /"; \
	    done; \
	done

# FLOORPLAN AND FEED POINTS
# The edit keeps release 2.0's floorplan, so both checks read the edited
# final DEF against release 1.0's outline and the grade's floorplan figures.
# The floorplan check reads placed layouts, so it gets the DEF without its
# signal routes, which the layer check and sign-off judge.
CLIPSAT_CHECKS_DIR := $(CLIPSAT_DIR)/checks
STRIP_ROUTES := import re, sys; text = open(sys.argv[1]).read(); \
	head, nets, tail = re.split(r"(?m)^(?=NETS \d+ ;$$)|(?<=^END NETS\n)", text, maxsplit=2); \
	open(sys.argv[2], "w").write(head + re.sub(r"\n\s*\+ (ROUTED|FIXED|COVER)[^;]*", " ", nets) + tail)

clipsat-floorplan:
	mkdir -p $(CLIPSAT_CHECKS_DIR)/floorplan
	$(PYTHON) -c '$(STRIP_ROUTES)' $(CLIPSAT_PNR)/projector.def $(CLIPSAT_CHECKS_DIR)/floorplan/place.def
	cp $(BUILD)/grade1200/pnr/floorplan.txt $(CLIPSAT_CHECKS_DIR)/floorplan/
	FLOW_SETTINGS=grade1200/flow/settings.tcl OUTLINE_DEF=$(BUILD)/pnr/projector.def CHECK_DIR=$(CLIPSAT_CHECKS_DIR)/floorplan \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

clipsat-floorplan-bad:
	mkdir -p $(CLIPSAT_CHECKS_DIR)/outline_bad
	$(PYTHON) -c '$(STRIP_ROUTES)' $(CLIPSAT_PNR)/projector.def $(CLIPSAT_CHECKS_DIR)/outline_bad/unrouted.def
	$(PYTHON) tests/cases/widen_die.py $(CLIPSAT_CHECKS_DIR)/outline_bad/unrouted.def $(CLIPSAT_CHECKS_DIR)/outline_bad/place.def
	cp $(BUILD)/grade1200/pnr/floorplan.txt $(CLIPSAT_CHECKS_DIR)/outline_bad/
	! FLOW_SETTINGS=grade1200/flow/settings.tcl OUTLINE_DEF=$(BUILD)/pnr/projector.def CHECK_DIR=$(CLIPSAT_CHECKS_DIR)/outline_bad \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(CLIPSAT_CHECKS_DIR)/outline_bad.log 2>&1
	grep '^FAIL die .* differs from' $(CLIPSAT_CHECKS_DIR)/outline_bad.log

clipsat-power-sources:
	$(PYTHON) scripts/power_sources.py $(CLIPSAT_PNR)/projector.def --check $(CLIPSAT_CONFIG)

clipsat-power-sources-bad:
	mkdir -p $(CLIPSAT_CHECKS_DIR)
	$(PYTHON) tests/cases/move_strap.py $(CLIPSAT_PNR)/projector.def $(CLIPSAT_CHECKS_DIR)/strap_moved.def
	! $(PYTHON) scripts/power_sources.py $(CLIPSAT_CHECKS_DIR)/strap_moved.def --check $(CLIPSAT_CONFIG) \
	    > $(CLIPSAT_CHECKS_DIR)/power_sources_bad.log 2>&1
	grep '^FAIL power sources' $(CLIPSAT_CHECKS_DIR)/power_sources_bad.log

# CHECKS
# Release 2.0's checks, run on the edited layout, its views and the patched
# sources. The clock tree before routing is release 2.0's and is not rebuilt.
CLIPSAT_CHECKS := check-clock-tree-routed check-slvt grid-tracks check-scan-shift check-reset-x \
	check-gds-layers check-views-timing check-views-lef
CLIPSAT_CHECKS_BAD := check-slvt-bad grid-tracks-bad check-scan-shift-bad check-reset-x-bad \
	check-gate-assertions-bad check-gds-layers-bad check-views-timing-bad check-views-lef-bad
CLIPSAT_OWN := clipsat-floorplan clipsat-floorplan-bad clipsat-power-sources clipsat-power-sources-bad \
	clipsat-saturation clipsat-saturation-netlist clipsat-saturation-bad clipsat-saturation-rtl-bad \
	clipsat-masks clipsat-masks-bad grade-digest-bad ahbfix-reset-grade

clipsat-checks: clipsat-views
	$(CLIPSAT_MAKE) -k $(CLIPSAT_CHECKS)

clipsat-checks-bad: clipsat-views
	$(CLIPSAT_MAKE) -k $(CLIPSAT_CHECKS_BAD)

# SIGN-OFF
# Every part runs even when an earlier one fails. The own checks follow the
# whole run, so that the routed clock check reads its extracted parasitics.
clipsat-signoff: clipsat-views
	status=0; \
	$(MAKE) clipsat-synth clipsat-design grade-digest || status=1; \
	signoff run $(CLIPSAT_CONFIG) || status=1; \
	$(CLIPSAT_MAKE) -k $(CLIPSAT_CHECKS) $(CLIPSAT_CHECKS_BAD) || status=1; \
	$(MAKE) -k $(CLIPSAT_OWN) || status=1; \
	exit $$status

endif
