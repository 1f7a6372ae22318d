Release 1.1
===========

Release 1.1 is commit 4659418. Its layout is release 1.0's routed database
with the ``CLIPS`` ECO (record Release 1.1 ECO), and its figures are those of
the whole sign-off of ``projector_clips`` with ``--record`` on commit 41d886c.
Commits after it change only the run records.

Release run
-----------

``signoff run signoff/projector_clips.toml --release`` on commit 4659418, with
the build folder of the recorded run, took 14 min 50 s on 15 cores and passed
with nothing open::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  bench        12 of 12 items passed, 166 s
    PASS  frozen       4 of 4 items passed, 168 s
    PASS  slack        42 of 42 items passed, 175 s
    PASS  clocks       16 of 16 items passed, 650 s
    PASS  ir           2 of 2 items passed, 677 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       17 of 17 items passed, 204 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS projector_clips: 32 passed; not applicable: antenna, levels

Clean rebuild
-------------

``make signoff`` with ``PNR_THREADS=8`` and an empty ``HOME`` on a fresh clone
of commit 4659418, with the locked limits beside it, rebuilt release 1.0's
synthesis, layout, GDS and views, applied the ECO and built its views, and
took 38 min 31 s. Both feed-point checks passed, and both sign-offs ended::

    SIGNOFF PASS projector: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS projector_clips: 32 passed; not applicable: antenna, levels

Every own check passed and every bad case failed on its line on both
layouts: on the ECO'd one clock insertion 301.5 ps and skew 28.4 ps at SS
routed, SLVT 6.7% of 48,909 cells, all 16 chains shift clean, no control
output unknown after reset, the GDS layer check, the views within their
timing tolerance and the LEF as specified. The figures line of
``projector_clips`` and its rows of ``runs/signoff.csv`` came out identical
to the recorded run, and the rebuilt views of both releases equalled the
committed ones.

CI
--

``.ci/run`` on a clean clone of commit 4659418 with an empty ``HOME`` passed
in 9 min 52 s. Its new last step, the patched bench with coverage and mutants
of ``projector_clips``, passed its 12 bench runs, coverage and mutants.
