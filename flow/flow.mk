PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build
TECH_DIR := $(BUILD_DIR)/tech
PNR_DIR := $(BUILD_DIR)/pnr
VIEWS_DIR := $(BUILD_DIR)/views
NETLIST ?= $(BUILD_DIR)/synth/projector.v
FLOW_SDC ?= constraints/flow.sdc
FINAL_SOURCE_STAGE ?= route
ROUTE_SOURCE_STAGE ?= cts

export PLATFORM_DIR TECH_DIR PNR_DIR VIEWS_DIR PNR_THREADS
export NETLIST
export SDC_FILE = $(FLOW_SDC)

TECH_LEF := $(TECH_DIR)/asap7_tech_7m.lef
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/outline.tcl $(FLOW_SETTINGS)
RUN_STAGE = $(PNR) $(PNR_FLAGS) -log $(PNR_DIR)/$(1).log flow/$(1).tcl

.PHONY: tech floorplan place cts route eco rounds final views picture
.PHONY: check-floorplan check-floorplan-bad check-floorplan-outline-bad check-gds-layers check-gds-layers-bad
.PHONY: spare-picture

# TECHNOLOGY
tech: $(TECH_LEF)

$(TECH_LEF): scripts/reduce_stack.tcl
	tclsh scripts/reduce_stack.tcl $(PLATFORM_DIR) $(TECH_DIR)

# STAGES
floorplan: $(PNR_DIR)/floorplan.odb
place: $(PNR_DIR)/place.odb
cts: $(PNR_DIR)/cts.odb
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/eco.odb
rounds: $(PNR_DIR)/rounds.odb
final: $(PNR_DIR)/projector.gds

$(PNR_DIR)/floorplan.odb: $(NETLIST) $(FLOW_SDC) $(SDC) $(OUTLINE_DEF) $(PIN_ORDER_VIEW) $(TECH_LEF) $(FLOW_COMMON) \
		flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl flow/scan.tcl
	mkdir -p $(PNR_DIR)
	$(call RUN_STAGE,floorplan)

$(PNR_DIR)/place.odb: $(PNR_DIR)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/pins.tcl flow/scan.tcl flow/spares.tcl
	$(call RUN_STAGE,place)

$(PNR_DIR)/cts.odb: $(PNR_DIR)/place.odb $(FLOW_COMMON) flow/cts.tcl
	$(call RUN_STAGE,cts)

$(PNR_DIR)/route.odb: $(PNR_DIR)/$(ROUTE_SOURCE_STAGE).odb $(FLOW_COMMON) flow/route.tcl
	$(call RUN_STAGE,route)

$(PNR_DIR)/eco.odb: $(PNR_DIR)/route.odb $(FLOW_COMMON) flow/eco.tcl
	$(call RUN_STAGE,eco)

# HOLD WITH THE FAST CORNER ALONE
# Levels that set hold_alone repair hold in sessions of their own: after the
# tree, before routing starts, and after the timing ECO.
$(PNR_DIR)/cts_hold.odb: $(PNR_DIR)/cts.odb $(FLOW_COMMON) flow/hold.tcl
	HOLD_FROM=cts HOLD_TO=cts_hold $(PNR) $(PNR_FLAGS) -log $(PNR_DIR)/cts_hold.log flow/hold.tcl

$(PNR_DIR)/hold.odb: $(PNR_DIR)/eco.odb $(FLOW_COMMON) flow/hold.tcl flow/eco.tcl
	HOLD_FROM=eco HOLD_TO=hold $(PNR) $(PNR_FLAGS) -log $(PNR_DIR)/hold.log flow/hold.tcl

# SETUP AND HOLD IN ROUNDS
# The hold sessions can't see setup at the slow corner. A level that takes
# its final database from the rounds follows the hold stage with rounds of
# setup repair with the slow corner alone and hold repair with the fast
# corner alone, one session each. A session whose check is met changes
# nothing, and the hold session is left out when both checks are already met.
# The rounds end when setup and hold are met on one database, and fail after
# timing_rounds rounds without it. A hold repair in the last round leaves
# setup untimed, which also fails. A hold repair that ends short of its margin
# makes the next one aim higher (flow/rounds.tcl).
$(PNR_DIR)/rounds.odb: $(PNR_DIR)/hold.odb $(FLOW_COMMON) flow/rounds.tcl flow/eco.tcl
	@rounds=$$(echo 'source flow/settings.tcl; puts $$timing_rounds' | tclsh) || exit 1; \
	if ! [ "$$rounds" -ge 1 ] 2> /dev/null; then \
	    echo "rounds: timing_rounds is '$$rounds', not 1 or more"; \
	    exit 1; \
	fi; \
	rm -f $@ $(PNR_DIR)/rounds_* $(PNR_DIR)/clock_rounds_* $(PNR_DIR)/rounds.txt; \
	report() { echo "$$*" | tee -a $(PNR_DIR)/rounds.txt; }; \
	state() { \
	    case "$$2" in \
	        *\ untimed) echo "$$1 $${2% *} ps (not timed since the last $$3 repair)" ;; \
	        *) echo "$$1 $${2% *} ps ($${2#* })" ;; \
	    esac; \
	}; \
	run_session() { \
	    session=rounds_$${round}_$$1; \
	    log=$(PNR_DIR)/$$session.log; \
	    echo "rounds: round $$round, $$1 from $$stage"; \
	    ROUNDS_CHECK=$$1 ROUNDS_FROM=$$stage ROUNDS_TO=$$session ROUNDS_HOLD_AIM=$$aim \
	        $(PNR) $(PNR_FLAGS) -log $$log flow/rounds.tcl || exit 1; \
	    before=$$(sed -n 's/^eco: before,.* '$$1' \([-0-9.]*\) ps.*/\1/p' $$log); \
	    if grep -q '^eco: nothing to repair' $$log; then \
	        result="$$before met"; \
	        text="$$1 $$before ps"; \
	        rm -f $(PNR_DIR)/$$session.odb $(PNR_DIR)/$$session.def; \
	    else \
	        result=$$(sed -n 's/^rounds: '$$1' \([-0-9.]*\) ps after the repair, .*, \(met\|short\)$$/\1 \2/p' $$log); \
	        text="$$1 $$before ps repaired to $${result% *} ps"; \
	        [ $$1 = setup ] || [ -z "$$aim" ] || text="$$text (aiming at $$aim ps)"; \
	        stage=$$session; \
	        repaired="$$repaired $$1"; \
	    fi; \
	    case "$$before $$result" in \
	        [-0-9]*\ [-0-9]*\ met|[-0-9]*\ [-0-9]*\ short) ;; \
	        *) echo "rounds: no $$1 figures in $$log"; exit 1 ;; \
	    esac; \
	    next=$$(sed -n 's/^rounds: the next hold repair aims at \([0-9.]*\) ps$$/\1/p' $$log); \
	    [ -z "$$next" ] || aim=$$next; \
	}; \
	stage=hold; \
	aim=; \
	setup=untimed; \
	hold=untimed; \
	for round in $$(seq $$rounds); do \
	    repaired=; \
	    run_session setup; \
	    setup=$$result; \
	    setup_text=$$text; \
	    [ -z "$$repaired" ] || hold="$${hold% *} untimed"; \
	    hold_text="hold $${hold% *} ps unchanged"; \
	    if [ "$${setup#* }" != met ] || [ "$${hold#* }" != met ]; then \
	        run_session hold; \
	        hold=$$result; \
	        hold_text=$$text; \
	        case "$$repaired" in *hold*) setup="$${setup% *} untimed" ;; esac; \
	    fi; \
	    report "rounds: round $$round, $$setup_text at the slow corner, $$hold_text at the fast corner"; \
	    if [ "$${setup#* }" = met ] && [ "$${hold#* }" = met ]; then \
	        cp $(PNR_DIR)/$$stage.odb $@; \
	        report "rounds: setup and hold met in round $$round of $$rounds, on $$stage"; \
	        exit 0; \
	    fi; \
	done; \
	report "rounds: failed, round $$rounds of $$rounds ended with $$(state setup "$$setup" hold), $$(state hold "$$hold" setup)"; \
	exit 1

$(PNR_DIR)/final.odb: $(PNR_DIR)/$(FINAL_SOURCE_STAGE).odb $(FLOW_COMMON) flow/final.tcl
	$(call RUN_STAGE,final)

# HAND-OFF VIEWS
# Each text view gets a first line that names the last commit of the sources
# the layout and views are built from, rather than the commit checked out, so
# that an unchanged rebuild still equals the copy kept in views/. A shallow
# clone has no such history and names no commit.
VIEW_SOURCES := $(RTL) $(SDC) $(FLOW_SDC) $(SYNTH_SCRIPT) scripts/reduce_stack.tcl $(FLOW_COMMON) \
	$(addprefix flow/,banks.tcl outline.tcl floorplan.tcl pins.tcl power_grid.tcl scan.tcl place.tcl spares.tcl cts.tcl route.tcl eco.tcl hold.tcl final.tcl views.tcl) \
	$(if $(filter rounds,$(FINAL_SOURCE_STAGE)),flow/rounds.tcl) \
	$(VIEW_EXTRA_SOURCES)
VIEW_TEXT := $(addprefix $(VIEWS_DIR)/,projector.lef projector_ss.lib projector_tt.lib projector_ff.lib \
	projector_func.sdc projector_shift.sdc)

# The header replaces the tool's own first line, which names the tool and its
# build and would make every view differ after a tool update.
views: $(VIEW_TEXT) $(VIEWS_DIR)/projector.gds
	commit=$$(git log -1 --format=%h --abbrev=12 -- $(VIEW_SOURCES) 2> /dev/null); \
	if [ -z "$$commit" ] || [ "$$(git rev-parse --is-shallow-repository)" != false ]; then \
	    source="an unknown commit"; \
	elif [ -n "$$(git status --porcelain -- $(VIEW_SOURCES))" ]; then \
	    source="commit $$commit with uncommitted changes"; \
	else \
	    source="commit $$commit"; \
	fi; \
	for view in $(VIEW_TEXT); do \
	    case $$view in \
	        *.lib) header="/* Generated by make views from $$source. */" ;; \
	        *) header="# Generated by make views from $$source." ;; \
	    esac; \
	    sed -i -e '1,2{/generated-by: /d;/Generated by make views /d}' $$view && sed -i "1i $$header" $$view || exit 1; \
	done; \
	echo "views stamped from $$source"

$(VIEWS_DIR)/projector.lef $(VIEWS_DIR)/projector.v $(VIEWS_DIR)/projector.spef: $(PNR_DIR)/final.odb

$(VIEWS_DIR)/projector_%.lib: $(PNR_DIR)/final.odb $(VIEWS_DIR)/projector.spef $(FLOW_COMMON) flow/views.tcl $(SDC)
	VIEW_MODE=func VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) -log $(VIEWS_DIR)/views_$*.log flow/views.tcl

$(VIEWS_DIR)/projector_%.sdc: $(PNR_DIR)/final.odb $(VIEWS_DIR)/projector.spef $(FLOW_COMMON) flow/views.tcl $(SDC)
	VIEW_MODE=$* $(PNR) $(PNR_FLAGS) -log $(VIEWS_DIR)/views_$*.log flow/views.tcl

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

# The spare cells over the placed layout, by kind.
spare-picture: $(PNR_DIR)/spares.png

$(PNR_DIR)/spares.png: $(PNR_DIR)/place.odb flow/spares_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r flow/spares_picture.py \
		-rd layout=$(PNR_DIR)/place.def -rd lef_dir=$(PLATFORM_DIR)/lef -rd out=$@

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

# A layout on a released outline must keep its die. Its bad case is the
# placed layout with a wider die.
check-floorplan-outline-bad: $(PNR_DIR)/place.odb
	mkdir -p $(CHECKS_DIR)/outline_bad
	$(PYTHON) tests/cases/widen_die.py $(PNR_DIR)/place.def $(CHECKS_DIR)/outline_bad/place.def
	cp $(PNR_DIR)/floorplan.txt $(CHECKS_DIR)/outline_bad/
	! CHECK_DIR=$(CHECKS_DIR)/outline_bad $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	    > $(CHECKS_DIR)/outline_bad.log 2>&1
	grep '^FAIL die .* differs from' $(CHECKS_DIR)/outline_bad.log

check-gds-layers: $(PNR_DIR)/projector.gds
	$(PYTHON) scripts/check_gds_layers.py $< $(PLATFORM_DIR)/KLayout/asap7.lyt

check-gds-layers-bad: $(PNR_DIR)/projector.gds
	$(PYTHON) tests/make_gds_layer_case.py $< $(BUILD_DIR)/tests/upper_metal.gds $(PLATFORM_DIR)/KLayout/asap7.lyt
	! $(PYTHON) scripts/check_gds_layers.py $(BUILD_DIR)/tests/upper_metal.gds $(PLATFORM_DIR)/KLayout/asap7.lyt
