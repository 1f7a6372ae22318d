GRADE_1200_SRC := grade1200
GRADE_1200_DIR := $(BUILD)/grade1200
GRADE_1200_DESIGN := $(GRADE_1200_DIR)/design.json
GRADE_1200_CONFIG := signoff/projector_1200.toml
GRADE_1200_MAKE = $(MAKE) GRADE=1200

.PHONY: grade-design grade-synth grade-place grade-final path-classes

# DESIGN DESCRIPTION
# The grade's own sources with release 1.1's patched bench and model, which
# are the locked bench applied as for release 1.1, and clk at 833 ps.
grade-design: $(GRADE_1200_DESIGN)

$(GRADE_1200_DESIGN): design.json scripts/eco_design.py $(addprefix $(GRADE_1200_SRC)/,$(DESIGN_RTL)) \
		$(GRADE_1200_SRC)/constraints/func.sdc \
		$(CLIPS_SRC)/bench.done
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py design.json $(CLIPS_SRC) $@ --rtl-dir $(GRADE_1200_SRC) \
	    --run +test=clips --clock clk=0.833 --sdc $(GRADE_1200_SRC)/constraints/func.sdc

# LAYOUT
grade-synth:
	$(GRADE_1200_MAKE) synth

grade-place:
	$(GRADE_1200_MAKE) place

grade-final:
	$(GRADE_1200_MAKE) final

# PATH CLASSES
# Setup endpoints within 5% of the period after a stage, grouped by the
# registers that start and end their worst paths, timed in functional mode
# with scan_en held, as sign-off times them. Run with GRADE=1200.
CLASS_STAGE ?= place
CLASS_MARGIN_PS ?= 42

path-classes: $(PNR_DIR)/$(CLASS_STAGE).odb scripts/path_classes.tcl
	CLASS_STAGE=$(CLASS_STAGE) CLASS_MARGIN_PS=$(CLASS_MARGIN_PS) SDC_FILE=$(FUNC_SDC) \
	    $(PNR) $(PNR_FLAGS) -log $(PNR_DIR)/classes_$(CLASS_STAGE).log scripts/path_classes.tcl > /dev/null
	grep -E '^(CLASS|worst|tns)' $(PNR_DIR)/classes_$(CLASS_STAGE).log | tee $(PNR_DIR)/classes_$(CLASS_STAGE).txt

# SHORT ROWS
# Forward runs of short rows, each timed against one entry a cycle, on the
# grade's RTL. The bad case gives a copy of that RTL five line-sum sets and
# must fail on the sequences that need the sixth.
SHORT_ROWS_BENCH := $(GRADE_1200_SRC)/tests/short_rows_tb.sv
SHORT_ROWS_DIR := $(GRADE_1200_DIR)/short_rows
SHORT_ROWS_RTL := $(addprefix $(GRADE_1200_SRC)/,$(DESIGN_RTL))

.PHONY: grade-short-rows grade-short-rows-bad

grade-short-rows: $(BUILD)/cells/icg.v
	mkdir -p $(SHORT_ROWS_DIR)
	$(SIM) $(SIM_FLAGS) --top short_rows_tb $(BUILD)/cells/icg.v $(MODELS) $(SHORT_ROWS_RTL) $(SHORT_ROWS_BENCH) \
	    > $(SHORT_ROWS_DIR)/sim.log 2>&1 || { tail -20 $(SHORT_ROWS_DIR)/sim.log; exit 1; }
	grep -E '^(rows|SHORT ROWS|BENCH)' $(SHORT_ROWS_DIR)/sim.log
	grep -q '^BENCH PASS' $(SHORT_ROWS_DIR)/sim.log

grade-short-rows-bad: $(BUILD)/cells/icg.v
	rm -rf $(SHORT_ROWS_DIR)/five_sets
	mkdir -p $(SHORT_ROWS_DIR)/five_sets
	cp -r $(GRADE_1200_SRC)/rtl $(SHORT_ROWS_DIR)/five_sets/
	sed -i 's/\.SETS  (6)/.SETS  (5)/' $(SHORT_ROWS_DIR)/five_sets/rtl/projector.v
	grep -q '\.SETS  (5)' $(SHORT_ROWS_DIR)/five_sets/rtl/projector.v
	! $(SIM) $(SIM_FLAGS) --top short_rows_tb $(BUILD)/cells/icg.v $(MODELS) \
	    $(addprefix $(SHORT_ROWS_DIR)/five_sets/,$(DESIGN_RTL)) $(SHORT_ROWS_BENCH) \
	    > $(SHORT_ROWS_DIR)/five_sets.log 2>&1
	grep -E '^(rows|SHORT ROWS|BENCH)' $(SHORT_ROWS_DIR)/five_sets.log
	grep -q '^SHORT ROWS FAIL: rows 16,2,2,2,2,6,32' $(SHORT_ROWS_DIR)/five_sets.log
