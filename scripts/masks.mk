MASK_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: clipsat-masks clipsat-masks-bad grade-digest grade-digest-bad

# MASKS
# Release 2.1 against release 2.0, layer by layer. A layer outside the list
# that differs fails the comparison.
CLIPSAT_MASK_LAYERS ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
CLIPSAT_MASKS_BEFORE := $(GRADE_1200_DIR)/pnr/projector.gds
CLIPSAT_MASKS_AFTER := $(CLIPSAT_PNR)/projector.gds
CLIPSAT_MASKS := $(CLIPSAT_DIR)/masks.txt
CLIPSAT_MASKS_BAD := $(CLIPSAT_DIR)/masks_bad

clipsat-masks: $(CLIPSAT_MASKS_BEFORE) $(CLIPSAT_MASKS_AFTER)
	mkdir -p $(dir $(CLIPSAT_MASKS))
	$(PYTHON) scripts/compare_gds_layers.py $(CLIPSAT_MASKS_BEFORE) $(CLIPSAT_MASKS_AFTER) $(MASK_LAYER_MAP) \
	    --may-differ "$(CLIPSAT_MASK_LAYERS)" > $(CLIPSAT_MASKS); \
	status=$$?; cat $(CLIPSAT_MASKS); exit $$status

# The bad case moves one shape by 1 nm on the highest metal outside the list
# and must fail on that layer alone.
CLIPSAT_MASKS_BAD_LAYER := $(lastword $(filter-out $(CLIPSAT_MASK_LAYERS),M1 M2 M3 M4 M5 M6 M7))

clipsat-masks-bad: $(CLIPSAT_MASKS_BEFORE)
	@test -n "$(CLIPSAT_MASKS_BAD_LAYER)" || { echo "every metal may differ, so no layer is left to move"; exit 1; }
	mkdir -p $(CLIPSAT_MASKS_BAD)
	$(PYTHON) tests/cases/move_gds_shape.py $< $(CLIPSAT_MASKS_BAD)/projector.gds $(CLIPSAT_MASKS_BAD_LAYER) \
	    $(MASK_LAYER_MAP)
	! $(PYTHON) scripts/compare_gds_layers.py $< $(CLIPSAT_MASKS_BAD)/projector.gds $(MASK_LAYER_MAP) \
	    --may-differ "$(CLIPSAT_MASK_LAYERS)" > $(CLIPSAT_MASKS_BAD)/masks.txt
	grep -E '^(FAIL|layers that differ)' $(CLIPSAT_MASKS_BAD)/masks.txt
	grep -q '^FAIL $(CLIPSAT_MASKS_BAD_LAYER) [0-9]*/0 differs: 2 shapes, 0 instances' $(CLIPSAT_MASKS_BAD)/masks.txt
	grep -q '^layers that differ: 1 ($(CLIPSAT_MASKS_BAD_LAYER))$$' $(CLIPSAT_MASKS_BAD)/masks.txt

# LAYOUT DIGEST
# Cells, pins and wires of release 2.0's final layout, so that a rebuild can
# be compared with the layout that was released.
GRADE_FINAL_DEF := $(GRADE_1200_DIR)/pnr/projector.def
GRADE_DIGEST := $(GRADE_1200_DIR)/views/layout_digest.txt
GRADE_DIGEST_BAD := $(GRADE_1200_DIR)/digest_bad

grade-digest: $(GRADE_DIGEST)
	cat $<

$(GRADE_DIGEST): $(GRADE_FINAL_DEF) scripts/layout_digest.py
	mkdir -p $(@D)
	$(PYTHON) scripts/layout_digest.py $< --out $@

# The first cell placed without a SOURCE attribute, a logic cell rather than
# a filler, moves one site to the east. Only the cells line may change.
grade-digest-bad: $(GRADE_DIGEST)
	mkdir -p $(GRADE_DIGEST_BAD)
	awk 'moved == 0 && $$1 == "-" && $$4 == "+" && $$5 == "PLACED" { $$7 += 54; moved = 1 } { print }' \
	    $(GRADE_FINAL_DEF) > $(GRADE_DIGEST_BAD)/projector.def
	$(PYTHON) scripts/layout_digest.py $(GRADE_DIGEST_BAD)/projector.def --out $(GRADE_DIGEST_BAD)/layout_digest.txt
	! diff $(GRADE_DIGEST) $(GRADE_DIGEST_BAD)/layout_digest.txt > $(GRADE_DIGEST_BAD)/digest.diff
	cat $(GRADE_DIGEST_BAD)/digest.diff
	test "$$(grep '^[<>]' $(GRADE_DIGEST_BAD)/digest.diff | cut -d ' ' -f 2 | sort -u)" = cells
