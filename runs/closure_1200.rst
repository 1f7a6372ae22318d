Closure of the 1.2 GHz grade
============================

The grade was closed in three steps from release 1.1's RTL, each judged at
placement and at routing by ``make GRADE=1200 path-classes``, which times the
design in functional mode with ``scan_en`` held, as sign-off does, and counts
the setup endpoints within 42 ps (5% of the period) by the registers of their
worst paths. The slacks are the flow's, with its estimate at placement and its
own extraction after routing, and every run used 4 or 8 threads.

Steps
-----

1. Release 1.1's RTL, synthesized for the whole period (the trial,
   record Trial of release 1.1 at 833 ps).
2. The grade's RTL (up to commit 280d8b0): the multiply and the alias
   combine in two stages each, one-hot early selects in both loops, the tile
   port's output stage, the decompressor's one-hot read pointer, and counters
   whose increment the issue decision only selects.
3. The same RTL synthesized for 92% of the period, with scan_en given the
   whole period in the flow's constraints, spare cells, and the timing ECO
   stage on the routed database (commits 8bfd715 to a5ab9ea).
4. The same again with AO32 cells barred from synthesis and repair, so that
   the views agree with sign-off's timer (commit 244ec93, the signed-off
   layout).

By class
--------

=============================================  =========  =========  =========  =========
class (start to end)                           trial      step 2     step 3     step 3
                                               placed     placed     placed     routed
=============================================  =========  =========  =========  =========
lane multiply                                  -48.7 ps   +16.1 ps   +40.8 ps   > 42 ps
                                               (112)      (54)       (1)
alias combine                                  -54.1 ps   > 42 ps    > 42 ps    > 42 ps
                                               (62)
``tile_rsp_ready`` to the response stage       +8.4 ps    > 42 ps    > 42 ps    > 42 ps
                                               (112)
line-sum loop                                  +27.3 ps   > 42 ps    > 42 ps    > 42 ps
                                               (85)
scatter-add loop                               +30.1 ps   > 42 ps    > 42 ps    > 42 ps
                                               (6)
decompressor entry index                       -33.5 ps   -27.9 ps   > 42 ps    > 42 ps
                                               (4)        (6)
tile-port enable to the stall counter          -31.2 ps   > 42 ps    > 42 ps    > 42 ps
                                               (7)
worst slack, functional                        -54.1 ps   -27.9 ps   +40.8 ps   +62.8 ps
endpoints within 42 ps                         396        65         1          0
=============================================  =========  =========  =========  =========

Counts of endpoints stand in brackets, and "> 42 ps" means that no endpoint of
the class came within 42 ps. Step 2 alone met the gate of -42 ps at placement
before any detailed route. Its routed result was +40.9 ps, with one endpoint
of the multiply's first half within 42 ps.

Causes and fixes
----------------

* The multiply and the combine were rows of full adders with no wire to
  blame. Each was cut into two stages of one add each.
* The decompressor's entry index, a one-cycle loop of its own, still missed by
  27.9 ps after the one-hot read pointer. Synthesis builds every adder only as
  fast as its estimate of the layout asks, and at 833 ps that estimate was 30
  to 50 ps short of the placed wires. Synthesized for 92% of the period, the
  same RTL placed at +19.2 ps and routed at +40.2 ps, for 0.1% more cell area.
* Release 1.0's flow constraints give ``scan_en`` the tile port's 475 ps, and
  at 833 ps the router's repair then worked on 5,913 scan-enable endpoints,
  resizing 2,388 cells (939 by threshold) for paths that sign-off times only in
  shift mode at 10 ns. The grade's flow constraints give it the period.
* The flow's extraction read the routed grade 17.5 ps better in setup than
  sign-off did (+29.4 against +11.9 ps on commit 8bfd715's layout), so the
  timing ECO stage repairs to 40 ps. On commit a5ab9ea's layout it added 71
  cells, resized 7,381 and routed 409 nets again, and took the flow's figure
  from +62.8 to +78.6 ps.

Step 4 changed the adders' cells and no RTL. Its layout placed at +37.9 ps
with six endpoints within 42 ps, all in the line-sum loop (operand select to
the set's sums), routed at +49.0 ps with none, and after the ECO stage, which
added 42 cells and routed 266 nets again, read +75.0 ps in the flow and
+60.4 ps at sign-off (record Sign-off of the 1.2 GHz grade). The same
``make GRADE=1200 path-classes`` run at each stage gave these figures.

The ECO stage's own timing read hold at -18.8 ps before its repair, where
sign-off read +14.7 ps at FF on a layout of the same kind. That session loads
both corners, and the fast corner times the RVT ``XOR2`` and ``XNOR2`` cells
without the arc that it passes by (tools notes, Two corners in one session).
Its hold repair added 64 buffers that sign-off did not ask for. On step 4's
layout the stage read -26.8 ps before its repair and inserted 54 hold
buffers, and sign-off ended at +15.0 ps.
