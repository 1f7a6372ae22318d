# AHB-LITE MEND
# One patch mends the pending bit and the core reset's assertion on the
# AHB-Lite side in both delivered releases: the low-power slice takes it in
# its sources and a new layout, and release 2.1 in its sources and a
# metal-only edit of its layout.
AHBFIX_RTL_PATCH := eco/ahbfix/rtl.patch
AHBFIX_SCRIPT := eco/ahbfix/eco.tcl

# CORE RESET BENCH
# ahb_regs between its two reset synchronizers, with rst_n swept across the
# wait of core reads and writes. Releases 3.1 and 2.1 must pass. The mended
# RTL with read_data's load left on in reset must fail on the read cut at the
# reset edge (case c), and release 3.0 on the STATUS read behind a write
# (case e).
AHBFIX_DIR := $(BUILD)/ahbfix
AHBFIX_RESET_DIR := $(AHBFIX_DIR)/reset
AHBFIX_RESET_BENCH := eco/ahbfix/tests/core_reset_tb.sv
AHBFIX_RESET_RTL := rtl/sync_2ff.v rtl/reset_sync.v rtl/ahb_regs.v
AHBFIX_RESET_BAD_PATCH := eco/ahbfix/tests/load_in_reset.patch
AHBFIX_RESET_SECONDS ?= 120
AHBFIX_RESET_SIM = timeout $(AHBFIX_RESET_SECONDS) $(SIM4)

.PHONY: ahbfix-reset ahbfix-reset-grade ahbfix-reset-bad ahbfix-reset-unmended

# The source folders are set in files that are read after this one, so these
# prerequisites are expanded a second time.
.SECONDEXPANSION:

# Bench top $(1) on the sources in $(2), logged in $(3)/sim.log.
define ahbfix_reset_pass
rm -f $(3)/sim.log
mkdir -p $(3)
$(AHBFIX_RESET_SIM) $(1) $(addprefix $(2)/,$(AHBFIX_RESET_RTL)) $(AHBFIX_RESET_BENCH) > $(3)/sim.log 2>&1 \
    || { grep -E '^(RESET|BENCH)' $(3)/sim.log; tail -5 $(3)/sim.log; exit 1; }
grep -E '^(RESET|BENCH)' $(3)/sim.log
grep -q '^RESET PASS' $(3)/sim.log
grep -q '^BENCH PASS' $(3)/sim.log
endef

# As above, but the run must fail, and on the line of case $(4).
define ahbfix_reset_fail
rm -f $(3)/sim.log
mkdir -p $(3)
! $(AHBFIX_RESET_SIM) $(1) $(addprefix $(2)/,$(AHBFIX_RESET_RTL)) $(AHBFIX_RESET_BENCH) > $(3)/sim.log 2>&1
grep -E '^(RESET|BENCH)' $(3)/sim.log
grep -q '^BENCH FAIL' $(3)/sim.log
grep -q '^RESET FAIL: ' $(3)/sim.log
grep -q '^RESET $(4): FAIL' $(3)/sim.log
endef

ahbfix-reset: $$(COMPACT_LP_SRC)/rtl.done $(AHBFIX_RESET_BENCH)
	$(call ahbfix_reset_pass,core_reset_tb,$(COMPACT_LP_SRC),$(AHBFIX_RESET_DIR)/compact_lp)

ahbfix-reset-grade: $$(CLIPSAT_SRC)/rtl.done $(AHBFIX_RESET_BENCH)
	$(call ahbfix_reset_pass,core_reset_tb,$(CLIPSAT_SRC),$(AHBFIX_RESET_DIR)/clipsat)

ahbfix-reset-bad: $$(COMPACT_LP_SRC)/rtl.done $(AHBFIX_RESET_BENCH) $(AHBFIX_RESET_BAD_PATCH)
	rm -rf $(AHBFIX_RESET_DIR)/load_in_reset
	mkdir -p $(AHBFIX_RESET_DIR)/load_in_reset/src
	cp -r $(COMPACT_LP_SRC)/rtl $(AHBFIX_RESET_DIR)/load_in_reset/src/
	patch -d $(AHBFIX_RESET_DIR)/load_in_reset/src -p1 --quiet --no-backup-if-mismatch < $(AHBFIX_RESET_BAD_PATCH)
	$(call ahbfix_reset_fail,core_reset_tb,$(AHBFIX_RESET_DIR)/load_in_reset/src,$(AHBFIX_RESET_DIR)/load_in_reset,c)

# Release 3.0's hclk copy of the core reset asserts asynchronously, and its
# update_pending waits for the request, so a STATUS read in a zero-wait
# write's data phase shows it clear.
ahbfix-reset-unmended: $$(COMPACT_SRC)/rtl.done $(AHBFIX_RESET_BENCH)
	$(call ahbfix_reset_fail,core_reset_unmended_tb,$(COMPACT_SRC),$(AHBFIX_RESET_DIR)/compact,e)
