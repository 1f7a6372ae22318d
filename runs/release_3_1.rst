Release 3.1
===========

Release 3.1 is commit 37c46c6, the low-power compact slice
``projector_compact_lp``: release 3.0 with each of the 20 bank clock pins
behind a clock gate of its own, in release 3.0's slot. Its layout is the one
that ``make COMPACT_LP=1 final`` builds with the flow of commit 1053889
(record Low-power slice closure); commits after it change no layout script.

Release run
-----------

``signoff run signoff/projector_compact_lp.toml --release`` on commit 37c46c6,
with the build folder of the recorded run, took 35 min 45 s on 15 cores with
nothing else running, and passed with nothing open::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      12 of 12 items passed, 6 s
    PASS  bench        12 of 12 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  frozen       3 of 3 items passed, 273 s
    PASS  slack        42 of 42 items passed, 312 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  drc          3 of 3 items passed, 811 s
    PASS  mutants      2 of 2 items passed, 813 s
    PASS  power        4 of 4 items passed, 982 s
    PASS  clocks       16 of 16 items passed, 1074 s
    PASS  ir           2 of 2 items passed, 1153 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       32 of 32 items passed, 976 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS projector_compact_lp: 32 passed; not applicable: antenna, levels

The other items (placement, grid, macros, size, structure, design,
parasitics, electrical, crossings, corners, coverage, lvs, gatesim, rtl,
exceptions, constrained, sdc) passed too; antenna and levels do not apply.
Its figures line equalled the recorded run's: setup +31.775 ps, hold
+12.491 ps, 109.24 mW, 18,000 um2 of die, 39,241 cells synthesized, 8,189 um2
of cells. The 32 planted faults include ``bank_gate_test_enable_on``, added
after the recorded run.

Views of the earlier releases
-----------------------------

The release changes shared flow scripts (the clock-tree, floorplan and setup
stages, the settings and the rounds stage). Releases 1.0, 1.1, 2.0, 2.1 and
3.0 were rebuilt with the flow of commit d56dd2f, and each view (abstract,
three timing views, two constraint views) was compared line by line with the
committed one: all 30 were equal apart from their first line, the build
stamp. The restamped views were committed in ffeae4b, with release 3.1's
own. Restamping release 1.0's abstract, which the compact floorplans read for
the pin order, rebuilt releases 3.0 and 3.1, and their final DEFs came out
byte for byte as before.

CI
--

``.ci/run`` on a clean clone of commit 37c46c6, with an empty ``HOME`` and
nothing else running on the 15 cores, passed in 24 min 40 s, over the
20-minute aim. Its whole sign-off parts took 1,025 s: release 1.0's bench,
coverage and mutants 173 s, the benches of releases 1.1, 2.0, 2.1 and 3.0
130, 146, 128 and 124 s, release 3.1's bench, coverage and mutants 272 s,
and the placed and early runs the rest; synthesis, placement, equivalence
and the simulations took about 450 s. Commit 4093464 drops release 1.0's
mutants and the separate benches of the frozen releases 2.0 and 3.0 (release
2.1's and 3.1's benches run their code with a patch on top) and places at
eight threads. On a clean clone of it, again alone, CI passed in 15 min
51 s. ``make signoff`` still runs every release's bench, coverage and
mutants.

Clean rebuild
-------------

``make signoff`` on a clean clone of commit 37c46c6 has not been run yet. The
release 3.0 rebuild of five levels took 3 h 45 min with the layouts built one
after another; six levels, with the layouts in two streams, are expected to
take about four and a half hours, which did not fit in the time left after
the release run and the CI runs.

AHB-Lite mend
-------------

Release 3.1 with the AHB-Lite mend is commit 1a4f631: the low-power slice's
sources with ``eco/ahbfix/rtl.patch`` on top, laid out anew with the flow and
settings above (record AHB-Lite mend). Its layout is the one that ``make
COMPACT_LP=1 final`` builds from the sources of commit 183e864; later commits
change no file that the layout or sign-off reads, apart from the records, the
README and CI.

``signoff run signoff/projector_compact_lp.toml --release``, with the files of
commit 1a4f631 and the build folder of the recorded run, took 20 min 14 s on
15 cores with nothing else running, and passed with nothing open::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      12 of 12 items passed, 4 s
    PASS  crossings    6 of 6 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  bench        12 of 12 items passed, 154 s
    PASS  slack        42 of 42 items passed, 162 s
    PASS  frozen       3 of 3 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 485 s
    PASS  clocks       16 of 16 items passed, 526 s
    PASS  ir           2 of 2 items passed, 623 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       34 of 34 items passed, 581 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS projector_compact_lp: 32 passed; not applicable: antenna, levels

Its figures line equalled the recorded run's: setup +26.629 ps, hold
+13.160 ps, 110.01 mW, 18,000 um2 of die, 39,407 cells synthesized, 8,268 um2
of cells.

``.ci/run`` on a clean clone of commit a88a1d8, which differs from 1a4f631
only in the README and the specification, with an empty ``HOME``, passed in
10 min 43 s while release 2.1's release run shared the cores. It runs release
1.0's bench without coverage, since coverage needs the review run that
release 1.0 keeps open.

Clean rebuild of the delivered releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a clean clone of commit 1a4f631, with an empty ``HOME`` and nothing else
running, ``make PNR_THREADS=8 signoff-layouts`` rebuilt all six layouts in
301 s (1.0 101 s, 1.1 44 s, 2.0 111 s, 2.1 40 s in one stream, 3.0 166 s and
3.1 133 s in the other). ``make clipsat-signoff`` then ended with SIGNOFF PASS
for ``projector_1200_clipsat`` (32 passed, 24 of 24 faults, record 18 of 18)
and every own check passing, in 32 min 17 s, and ``make compact-lp-signoff``
with SIGNOFF PASS for ``projector_compact_lp`` (32 passed, 34 of 34 faults,
record 18 of 18) and every own check passing, in 28 min 31 s: 65 min 49 s in
all, with the recorded figures. The whole ``make signoff`` of all six levels
was not run: releases 1.0, 1.1, 2.0 and 3.0 keep the AHB-Lite faults, and
their sign-off failed then (record AHB-Lite mend, Sign-off of the unmended
releases, gives the checks and the later run).
