GRADE_1200_SRC := grade1200
GRADE_1200_DIR := $(BUILD)/grade1200
GRADE_1200_DESIGN := $(GRADE_1200_DIR)/design.json
GRADE_1200_CONFIG := signoff/projector_1200.toml
GRADE_1200_MAKE = $(MAKE) GRADE=1200

.PHONY: grade-design grade-synth grade-place grade-final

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
