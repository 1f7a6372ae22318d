PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
TECH_DIR := $(BUILD_DIR)/tech
PNR_DIR := $(BUILD_DIR)/pnr
VIEWS_DIR := $(BUILD_DIR)/views
NETLIST ?= $(BUILD_DIR)/synth/projector.v
FLOW_SDC ?= constraints/flow.sdc

export PLATFORM_DIR TECH_DIR PNR_DIR VIEWS_DIR PNR_THREADS
export NETLIST
export SDC_FILE = $(FLOW_SDC)

TECH_LEF := $(TECH_DIR)/asap7_tech_7m.lef
FLOW_COMMON := flow/settings.tcl flow/setup.tcl
RUN_STAGE = $(PNR) $(PNR_FLAGS) -log $(PNR_DIR)/$(1).log flow/$(1).tcl

.PHONY: tech floorplan place cts route final views picture
.PHONY: check-floorplan check-floorplan-bad check-gds-layers check-gds-layers-bad

# TECHNOLOGY
tech: $(TECH_LEF)

$(TECH_LEF): scripts/reduce_stack.tcl
	tclsh scripts/reduce_stack.tcl $(PLATFORM_DIR) $(TECH_DIR)

# STAGES
floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
final: $(PNR_DIR)/projector.gds

$(PNR_DIR)/floorplan.odb: $(NETLIST) $(FLOW_SDC) constraints/func.sdc constraints/common.sdc $(TECH_LEF) $(FLOW_COMMON) \
		flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl flow/scan.tcl
	mkdir -p $(PNR_DIR)
	$(call RUN_STAGE,floorplan)

$(PNR_DIR)/place.odb: $(PNR_DIR)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/pins.tcl flow/scan.tcl
	$(call RUN_STAGE,place)

$(PNR_DIR)/cts.odb: $(PNR_DIR)/place.odb $(FLOW_COMMON) flow/cts.tcl
	$(call RUN_STAGE,cts)

$(PNR_DIR)/route.odb: $(PNR_DIR)/cts.odb $(FLOW_COMMON) flow/route.tcl
	$(call RUN_STAGE,route)

$(PNR_DIR)/final.odb: $(PNR_DIR)/route.odb $(FLOW_COMMON) flow/final.tcl
	$(call RUN_STAGE,final)

# HAND-OFF VIEWS
views: $(foreach corner,ss tt ff,$(VIEWS_DIR)/projector_$(corner).lib) \
	$(VIEWS_DIR)/projector_func.sdc $(VIEWS_DIR)/projector_shift.sdc $(VIEWS_DIR)/projector.gds

$(VIEWS_DIR)/projector_%.lib: $(PNR_DIR)/final.odb $(FLOW_COMMON) flow/views.tcl constraints/func.sdc constraints/common.sdc
	VIEW_MODE=func VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) -log $(PNR_DIR)/views_$*.log flow/views.tcl

$(VIEWS_DIR)/projector_%.sdc: $(PNR_DIR)/final.odb $(FLOW_COMMON) flow/views.tcl constraints/%.sdc
	VIEW_MODE=$* $(PNR) $(PNR_FLAGS) -log $(PNR_DIR)/views_$*.log flow/views.tcl

$(VIEWS_DIR)/projector.gds: $(PNR_DIR)/projector.gds
	cp $< $@

$(PNR_DIR)/projector.gds: $(PNR_DIR)/final.odb flow/merge_gds.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/merge_gds.py \
		-rd def=$(PNR_DIR)/projector.def -rd out=$@ \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd tech_lef=$(TECH_LEF) \
		-rd lef_dir=$(PLATFORM_DIR)/lef -rd gds_dir=$(PLATFORM_DIR)/gds

# PICTURES
# Each stage that sign-off reads writes its DEF beside the database.
$(PNR_DIR)/place.def: $(PNR_DIR)/place.odb
$(PNR_DIR)/route.def: $(PNR_DIR)/route.odb

picture: $(PNR_DIR)/place.png $(PNR_DIR)/route.png $(PNR_DIR)/overview.png

# The overview shows the banks, pins, placed cells, the M6 and M7 straps and
# the clock trunk of the final layout, with the signal wiring left out.
$(PNR_DIR)/overview.png: $(PNR_DIR)/final.odb flow/overview_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r flow/overview_picture.py \
		-rd layout=$(PNR_DIR)/projector.def -rd lef_dir=$(PLATFORM_DIR)/lef -rd out=$@

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/picture.tcl flow/shrink_picture.py
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl
	for picture in $@ $(PNR_DIR)/$*_grid.png; do \
	    QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/shrink_picture.py -rd picture=$$picture || exit 1; \
	done

# CHECKS
check-floorplan: $(PNR_DIR)/place.odb
	CHECK_DIR=$(PNR_DIR) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The bad case must fail, so this target succeeds only when the check does not.
check-floorplan-bad: $(TECH_LEF)
	! CHECK_DIR=tests/cases/floorplan_bad $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-gds-layers: $(PNR_DIR)/projector.gds
	$(PYTHON) scripts/check_gds_layers.py $< $(PLATFORM_DIR)/KLayout/asap7.lyt

check-gds-layers-bad: $(PNR_DIR)/projector.gds
	$(PYTHON) tests/make_gds_layer_case.py $< $(BUILD_DIR)/tests/upper_metal.gds $(PLATFORM_DIR)/KLayout/asap7.lyt
	! $(PYTHON) scripts/check_gds_layers.py $(BUILD_DIR)/tests/upper_metal.gds $(PLATFORM_DIR)/KLayout/asap7.lyt
