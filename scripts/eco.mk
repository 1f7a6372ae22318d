CLIPS_DIR := $(BUILD)/eco/clips
CLIPS_SRC := $(CLIPS_DIR)/src
CLIPS_PNR := $(CLIPS_DIR)/pnr
CLIPS_VIEWS := $(CLIPS_DIR)/views
CLIPS_DESIGN := $(CLIPS_DIR)/design.json
CLIPS_CONFIG := signoff/projector_clips.toml
CLIPS_SCRIPT := eco/clips/eco.tcl
CLIPS_RTL_PATCH := eco/clips/rtl.patch
CLIPS_BENCH_PATCH := eco/clips/bench.patch
CLIPS_MAKE = $(MAKE) ECO=clips -o $(CLIPS_PNR)/route.odb

# The ECO's checks are release 1.0's, run on its layout and patched sources.
# The clock tree before routing and the floorplan are not rebuilt by the ECO,
# so their checks stay with release 1.0.
CLIPS_CHECKS := check-clock-tree-routed check-slvt grid-tracks check-scan-shift check-reset-x \
	check-gds-layers check-views-timing check-views-lef
CLIPS_CHECKS_BAD := check-slvt-bad grid-tracks-bad check-scan-shift-bad check-reset-x-bad \
	check-gate-assertions-bad check-gds-layers-bad check-views-timing-bad check-views-lef-bad

.PHONY: clips-sources clips-design clips-synth clips-route clips-final clips-views clips-picture
.PHONY: clips-checks clips-checks-bad clips-signoff clips-fault FORCE

# PATCHED SOURCES
# A copy is made again only when the content of its sources or patch changes,
# because its checksum file is rewritten only then. A new date alone starts
# no synthesis.
$(CLIPS_DIR)/rtl.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*)) $(CLIPS_RTL_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLIPS_DIR)/bench.sha: FORCE
	@test -f $(CLIPS_BENCH_PATCH) || { echo "$(CLIPS_BENCH_PATCH) is missing, so the patched bench cannot be made"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard tb/* model/*)) $(CLIPS_BENCH_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CLIPS_SRC)/rtl.done: $(CLIPS_DIR)/rtl.sha
	rm -rf $(CLIPS_SRC)/rtl
	mkdir -p $(CLIPS_SRC)
	cp -r rtl $(CLIPS_SRC)/
	patch -d $(CLIPS_SRC) -p1 --quiet --no-backup-if-mismatch < $(CLIPS_RTL_PATCH)
	touch $@

$(CLIPS_SRC)/bench.done: $(CLIPS_DIR)/bench.sha
	rm -rf $(CLIPS_SRC)/tb $(CLIPS_SRC)/model
	mkdir -p $(CLIPS_SRC)
	cp -r tb model $(CLIPS_SRC)/
	patch -d $(CLIPS_SRC) -p1 --quiet --no-backup-if-mismatch < $(CLIPS_BENCH_PATCH)
	touch $@

$(addprefix $(CLIPS_SRC)/,$(DESIGN_RTL)): $(CLIPS_SRC)/rtl.done ;
$(addprefix $(CLIPS_SRC)/,$(DESIGN_BENCH)): $(CLIPS_SRC)/bench.done ;

clips-sources: $(CLIPS_SRC)/rtl.done $(CLIPS_SRC)/bench.done

# A planted fault of the patched design goes onto a fresh copy of the
# sources. The checksums are dropped, so that the next build copies again.
clips-fault: clips-sources
	@test -n "$(FAULT)" || { echo "clips-fault needs FAULT=PATCH"; exit 1; }
	patch -d $(CLIPS_SRC) -p1 --no-backup-if-mismatch < $(FAULT)
	rm -f $(CLIPS_DIR)/rtl.sha $(CLIPS_DIR)/bench.sha

# DESIGN DESCRIPTION
clips-design: $(CLIPS_DESIGN)

$(CLIPS_DESIGN): design.json scripts/eco_design.py $(CLIPS_SRC)/rtl.done $(CLIPS_SRC)/bench.done
	$(PYTHON) scripts/eco_design.py design.json $(CLIPS_SRC) $@ --run +test=clips

ifeq ($(ECO),)

# REFERENCE NETLIST
clips-synth: $(CLIPS_SRC)/rtl.done
	$(CLIPS_MAKE) synth

# ECO LAYOUT
clips-route: $(CLIPS_PNR)/route.odb
clips-final: $(CLIPS_PNR)/final.odb

$(CLIPS_PNR)/route.odb: $(PNR_DIR)/final.odb $(CLIPS_SCRIPT) $(FLOW_COMMON)
	mkdir -p $(@D)
	ECO_START=$(PNR_DIR)/final.odb PNR_DIR=$(@D) $(PNR) $(PNR_FLAGS) -log $(@D)/eco.log $(CLIPS_SCRIPT)

$(CLIPS_PNR)/route.def $(CLIPS_PNR)/scan_chains.txt: $(CLIPS_PNR)/route.odb

$(CLIPS_PNR)/final.odb: $(CLIPS_PNR)/route.odb $(FLOW_COMMON) flow/final.tcl
	PNR_DIR=$(@D) VIEWS_DIR=$(CLIPS_VIEWS) $(PNR) $(PNR_FLAGS) -log $(@D)/final.log flow/final.tcl

# HAND-OFF VIEWS
# flow.mk's rules merge the GDS and write the views, one corner a session,
# and stamp them from the ECO's sources as well as release 1.0's.
clips-views: $(CLIPS_PNR)/final.odb
	$(CLIPS_MAKE) views

# PICTURE
clips-picture: $(CLIPS_PNR)/eco_cells.png

$(CLIPS_PNR)/eco_cells.png: $(CLIPS_PNR)/final.odb eco/clips/picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r eco/clips/picture.py -rd layout=$(CLIPS_PNR)/projector.def \
		-rd cells=$(CLIPS_PNR)/eco_cells.txt -rd lef_dir=$(PLATFORM_DIR)/lef -rd out=$@

# CHECKS
clips-checks: clips-views
	$(CLIPS_MAKE) $(CLIPS_CHECKS)

clips-checks-bad: clips-views
	$(CLIPS_MAKE) $(CLIPS_CHECKS_BAD)

# SIGN-OFF
# The ECO keeps release 1.0's floorplan, and the feed points of its
# configuration are checked against that floorplan. Every part runs even when
# an earlier one fails.
clips-signoff: clips-views
	status=0; \
	$(MAKE) clips-synth clips-design || status=1; \
	$(MAKE) CONFIG=$(CLIPS_CONFIG) check-power-sources check-power-sources-bad || status=1; \
	signoff run $(CLIPS_CONFIG) || status=1; \
	$(CLIPS_MAKE) -k $(CLIPS_CHECKS) $(CLIPS_CHECKS_BAD) || status=1; \
	exit $$status

else

# The views are stamped from the sources of the release that the ECO starts
# from and from the ECO's script and RTL patch, which are all that shape its
# layout, and release 2.1's also from the AHB-Lite mend's.
VIEW_SOURCES := $(filter-out $(BUILD)/%,$(VIEW_SOURCES)) $(if $(GRADE),$(addprefix $(GRADE_SRC)/,$(DESIGN_RTL)),$(DESIGN_RTL)) \
	$(wildcard eco/$(ECO)/*.tcl) eco/$(ECO)/rtl.patch $(if $(filter clipsat,$(ECO)),eco/held_layers.tcl $(AHBFIX_SCRIPT) $(AHBFIX_RTL_PATCH))

lint check-reset-x check-reset-x-bad: $(RTL)
sim check-gate-assertions-bad: $(RTL) $(BENCH)

# No stage of release 1.0 runs in the ECO's folder.
$(PNR_DIR)/floorplan.odb: eco-stages-refused

.PHONY: eco-stages-refused
eco-stages-refused:
	@echo "ECO=$(ECO) needs -o $(PNR_DIR)/route.odb, because the ECO script makes that database"
	@exit 1

endif
