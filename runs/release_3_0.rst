Release 3.0
===========

Release 3.0 is commit 4bec57a, the compact slice ``projector_compact``: a
new layout of release 1.1's function with the saturating ``CLIPS``, on
release 1.0's pipeline, in the accelerator's 150.0 x 120.0 um slot. Its
layout is the one that ``make COMPACT=1 final`` builds with the flow of
commit 7fdb63e (record Compact slice closure); commits after it change no
layout script.

Release run
-----------

``signoff run signoff/projector_compact.toml --release`` on commit 4bec57a,
with the build folder of the recorded run, took 34 min 50 s on 15 cores,
while a CI run on a clean clone shared them for its first 24 minutes, and
passed with nothing open::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      12 of 12 items passed, 10 s
    PASS  frozen       1 of 1 items passed, 351 s
    PASS  bench        12 of 12 items passed, 354 s
    PASS  equiv        6 of 6 items passed, 356 s
    PASS  slack        42 of 42 items passed, 408 s
    PASS  routing      6 of 6 items passed, 703 s
    PASS  drc          3 of 3 items passed, 932 s
    PASS  mutants      2 of 2 items passed, 959 s
    PASS  ir           2 of 2 items passed, 1161 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       26 of 26 items passed, 886 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS projector_compact: 32 passed; not applicable: antenna, levels

Its figures line equalled the recorded run's: setup +47.158 ps, hold
+12.35 ps, 142.03 mW, 18,000 um2 of die, 39,142 cells synthesized, 8,177.8
um2 of cells.

CI
--

``.ci/run`` on a clean clone of commit 4bec57a, with an empty ``HOME``,
passed in 23 min 55 s while the release run above loaded the same 15 cores.
The same script before the last trim (coverage and mutants of releases 1.1
and 2.0 still in) passed in 23 min 1 s beside the first whole compact
sign-off. Neither time is CI's alone; CI's own time on a quiet machine was
not measured in this release.

Clean rebuild
-------------

``make signoff`` with ``PNR_THREADS=8`` and an empty ``HOME`` on a fresh clone
of commit 4bec57a, with the locked limits beside it, started after the
release run and rebuilt every level from its sources. The first four ended
as before, with every own check passing and every bad case failing on its
line::

    SIGNOFF PASS projector: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS projector_clips: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS projector_1200: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS projector_1200_clipsat: 32 passed; not applicable: antenna, levels

The compact slice's whole sign-off in the clone then ended the same way, 3 h
42 min after the start::

    SIGNOFF PASS projector_compact: 32 passed; not applicable: antenna, levels

Its feed-point, own and saturation checks followed, each passing and each
bad case failing on its line, and ``make signoff`` ended with exit status 0
after 3 h 45 min (13,518 s) on 15 cores.
