VIEWS_CHECK_DIR := $(dir $(VIEWS_DIR))views_check
VIEW_LIBS := $(foreach corner,ss tt ff,$(VIEWS_DIR)/projector_$(corner).lib)

.PHONY: check-views-timing check-views-timing-bad check-views-lef check-views-lef-bad

# Each bad case must fail on the fault that it carries, so its target succeeds
# only when the check exits non-zero with the expected lines.

# TIMING VIEWS AGAINST FLAT TIMING
check-views-timing: $(VIEW_LIBS) $(VIEWS_DIR)/projector.lef $(VIEWS_DIR)/projector.v $(VIEWS_DIR)/projector.spef
	OPENROAD="$(OPENROAD)" $(PYTHON) scripts/check_views_timing.py $(VIEWS_DIR) $(VIEWS_CHECK_DIR)/timing

check-views-timing-bad: $(VIEWS_DIR)/projector_ss.lib $(VIEWS_DIR)/projector.lef $(VIEWS_DIR)/projector.v \
		$(VIEWS_DIR)/projector.spef
	mkdir -p $(VIEWS_CHECK_DIR)/timing_bad
	$(PYTHON) tests/cases/break_timing_model.py $(VIEWS_DIR)/projector_ss.lib $(VIEWS_CHECK_DIR)/timing_bad/projector_ss.lib
	! OPENROAD="$(OPENROAD)" $(PYTHON) scripts/check_views_timing.py --models $(VIEWS_CHECK_DIR)/timing_bad --corners ss \
	    $(VIEWS_DIR) $(VIEWS_CHECK_DIR)/timing_bad > $(VIEWS_CHECK_DIR)/timing_bad.log 2>&1
	grep '^FAIL ss row_\*: row_valid hold missing in the model' $(VIEWS_CHECK_DIR)/timing_bad.log
	grep -E '^FAIL ss ratio_\*: ratio_valid setup .* optimistic' $(VIEWS_CHECK_DIR)/timing_bad.log

# BLOCK LEF READ BACK
check-views-lef: $(VIEWS_DIR)/projector.lef $(TECH_LEF)
	VIEW_LEF=$< DIE_DEF=$(PNR_DIR)/projector.def $(OPENROAD) -no_splash -exit scripts/check_views_lef.tcl

check-views-lef-bad: $(VIEWS_DIR)/projector.lef $(TECH_LEF)
	mkdir -p $(VIEWS_CHECK_DIR)/lef_bad
	$(PYTHON) tests/cases/move_lef_pin.py $< $(VIEWS_CHECK_DIR)/lef_bad/projector.lef
	! VIEW_LEF=$(VIEWS_CHECK_DIR)/lef_bad/projector.lef DIE_DEF=$(PNR_DIR)/projector.def \
	    $(OPENROAD) -no_splash -exit scripts/check_views_lef.tcl > $(VIEWS_CHECK_DIR)/lef_bad.log 2>&1
	grep '^FAIL row_valid on the east edge, expected west' $(VIEWS_CHECK_DIR)/lef_bad.log
