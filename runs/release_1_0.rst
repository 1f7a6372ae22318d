Release 1.0
===========

Release 1.0 is commit b0c5efc. Its layout, views and figures are those of
whole sign-off run 5 (record Whole sign-off run 5), and the commits after run
5 changed only documents and pictures.

Release run
-----------

``signoff run signoff/projector.toml --release`` on commit b0c5efc, with the
build folder of run 5 and the views rebuilt by ``make views``, took
10 min 40 s on 15 cores and passed with nothing open::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  slack        42 of 42 items passed, 137 s
    PASS  drc          3 of 3 items passed, 342 s
    PASS  ir           2 of 2 items passed, 487 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       15 of 15 items passed, 105 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS projector: 31 passed; not applicable: frozen, antenna, levels

Clean rebuild
-------------

``make signoff`` with ``PNR_THREADS=8`` and an empty ``HOME`` on a fresh clone
of commit b0c5efc rebuilt synthesis, the layout, the GDS and the views, and
took 17 min 25 s. The feed-point check passed, sign-off ended with::

    SIGNOFF PASS projector: 30 passed; not applicable: lock, frozen, antenna, levels

and every own check passed and every bad case failed on its line: clock
insertion 301.1 ps and skew 28.0 ps at SS routed, SLVT 6.7% of 48,666 cells,
all 16 chains shift clean, no control output unknown after reset, the
floorplan and GDS layer checks, the views within their timing tolerance and
the LEF as specified. The figures line and ``runs/signoff.csv`` came out
identical to run 5, and the rebuilt views equalled the committed ones. The
lock check is not applicable in a clone that lies outside the project's
checkout, because the locked limits are not beside it; the release run above
checked it.

CI's ``.ci/run`` on a clean clone of commit b0c5efc with an empty ``HOME``
passed in 4 min 50 s.
