Release 2.0
===========

Release 2.0 is commit 3253883, the 1.2 GHz grade ``projector_1200``. Its
layout is the one that ``make GRADE=1200 final views`` builds from the
sources of commit 244ec93, and its figures are those of the grade's second
whole sign-off with ``--record`` (record Sign-off of the 1.2 GHz grade).
Commits after it change only the run records and the README's account of
them.

Release run
-----------

``signoff run signoff/projector_1200.toml --release`` on commit 3253883, with
the build folder of the recorded run, took 28 min 49 s on 15 cores, while a
CI run on a clean clone shared them, and passed with nothing open::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  bench        12 of 12 items passed, 218 s
    PASS  slack        42 of 42 items passed, 254 s
    PASS  ir           2 of 2 items passed, 785 s
    PASS  clocks       16 of 16 items passed, 889 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       21 of 21 items passed, 830 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS projector_1200: 32 passed; not applicable: antenna, levels

Its figures line equalled the recorded run's: setup +60.429 ps, hold
+14.997 ps, 165.09 mW, 43,795 cells synthesized.

Clean rebuild
-------------

``make signoff`` with ``PNR_THREADS=8`` and an empty ``HOME`` on a fresh clone
of commit 3253883, with the locked limits beside it, rebuilt release 1.0's
synthesis, layout, GDS and views, the ``CLIPS`` ECO and its views, and the
grade from synthesis to views, and took 63 min 24 s. Every feed-point check
passed, and the three sign-offs ended::

    SIGNOFF PASS projector: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS projector_clips: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS projector_1200: 32 passed; not applicable: antenna, levels

Every own check passed and every bad case failed on its line on all three
layouts. On the grade's: clock insertion 309.8 ps and skew 23.8 ps at SS
routed, SLVT 6.6% of 54,311 cells, all 16 chains shift clean, no control
output unknown after reset, no shape above M7 in the GDS, the views within
their timing tolerance and the LEF as specified, the short-row bench passing,
and the floorplan check with release 1.0's die and core at a starting
utilization of 51.6%. Each ``rebuilt`` check held the committed views to the
rebuilt ones, and the figures line of ``projector_1200`` equalled the
recorded run's.

CI
--

``.ci/run`` on a clean clone of commit 3253883 with an empty ``HOME`` passed
in 12 min 21 s, with the release run beside it on the same cores. Its last
step, the bench with coverage and mutants of ``projector_1200``, passed its 12
bench runs, coverage and mutants.
