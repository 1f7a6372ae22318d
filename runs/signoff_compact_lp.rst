Low-power slice sign-off
========================

``signoff run signoff/projector_compact_lp.toml --record`` on the final layout
of the low-power slice (the layout that commit 1053889 builds, sources and
checks of commit 9bc8f7c but for the planted fault ``bank_gate_test_enable_on``,
which was added after this run) took 37 min 40 s on 15 cores and wrote its
figures to runs/signoff.csv::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      12 of 12 items passed, 8 s
    PASS  frozen       3 of 3 items passed, 266 s
    PASS  bench        12 of 12 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 288 s
    PASS  slack        42 of 42 items passed, 338 s
    PASS  coverage     3 of 3 items passed, 384 s
    PASS  lvs          7 of 7 items passed, 454 s
    PASS  routing      6 of 6 items passed, 714 s
    PASS  gatesim      16 of 16 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 879 s
    PASS  drc          3 of 3 items passed, 887 s
    PASS  power        4 of 4 items passed, 1017 s
    PASS  clocks       16 of 16 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       31 of 31 items passed, 1081 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS projector_compact_lp: 31 passed; not applicable: antenna, levels, record

    figures: synth_cells=39241 die_area_um2=18000 cell_area_um2=8189
    power_mw=109.24 setup_slack_ns=0.031775 hold_slack_ns=0.012491

The other items (placement, grid, macros, size, structure, design,
parasitics, electrical, crossings, corners, rtl, exceptions, constrained,
sdc) passed too. The ``mutants`` item noted survivor 14, the test enable of
correction bank 1's write gate stuck at 1, beside release 1.0's 104 and 109
(verification plan, Release 3.1).

=====================================  ====================  ==================
figure                                 release 3.0           release 3.1
=====================================  ====================  ==================
power at TT on the workload            142.0 mW              109.2 mW
setup at SS                            +47.2 ps              +31.8 ps
hold at FF / TT / SS                   +12.3 / 23.9 / 38.8   +12.5 / 23.8 / 42.3
clock latency / skew at SS             249.2 / 24.0 ps       261.0 / 36.3 ps
largest clock slew                     not recorded          38.1 ps
static drop VDD / VSS                  2.40 / 2.39%          2.03 / 2.06%
cells placed / cell area               49,400 / 8,178 um2    49,831 / 8,189 um2
synthesis cells                        39,142                39,241
=====================================  ====================  ==================

Release 3.0's column is its release run's. The own checks on this layout
(``make compact-lp-checks compact-lp-checks-bad``) are in the release record.
