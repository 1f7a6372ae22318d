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
