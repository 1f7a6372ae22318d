Sign-off of the 1.2 GHz grade
=============================

The first whole sign-off of ``projector_1200`` ran with ``--record`` on the
layout that ``make GRADE=1200 final views`` built from commit a5ab9ea (8
threads, 2 min 10 s from synthesis to views), with the grade's views committed
in 33c3d43. It took 18 min 51 s. Thirty checks passed, antenna, levels and
record were not applicable, and faults ended in error on one item::

    ERROR faults       20 of 21 items passed, 390 s
            error view_timing_broken: the command fails without the fault: make: *** [scripts/views.mk:11:
            check-views-timing] Error 1
    SIGNOFF FAIL projector_1200 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The fault's command is the project's own view timing check, which fails on
the clean grade (below), so the planted damage cannot be told from it. Both
are listed in ``signoff/pending`` with the figures and cause, so the grade's
verdict is SIGNOFF OPEN until the view follows sign-off's timer.

.. image:: layout_1200.png
   :width: 480

Against release 1.1
-------------------

======================================  ==================  ==================
figure                                  release 1.1         grade
======================================  ==================  ==================
period                                  952 ps              833 ps
setup, func, SS                         +28.4 ps            +58.7 ps
hold, FF / TT / SS                      +14.7 / +25.0 /     +15.7 / +28.9 /
                                        +39.7 ps            +44.5 ps
power at TT (bench workload)            141.5 mW            165.1 mW
static drop, VDD / VSS                  2.17% / 2.09%       2.57% / 2.87%
``clk`` latency and skew (sign-off)     268 ps, 25.2 ps     259 ps, 21.8 ps
``clk`` latest arrival and skew at SS,  301.5 ps, 28.4 ps   291.9 ps, 23.8 ps
routed (clock-tree check)
cells placed (sign-off)                 48,909              53,700
cells synthesized                       39,234              43,285
utilization (cells and banks)           56.5%               61.2%
starting utilization                    48.0%               51.4%
SLVT                                    6.7%                5.2%
grid share of M5 / M6 / M7 tracks       14.3 / 47.2 /       14.3 / 47.2 /
                                        47.4%               47.4%
coverage, lines / branches              99.4% / 99.3%       99.4% / 99.3%
mutants, all / control                  30 of 30, 18 of 20  30 of 30, 20 of 20
planted faults                          17 of 17            20 of 21
======================================  ==================  ==================

The release 1.1 figures are its whole sign-off on commit 41d886c. The grade's
clock, SLVT, grid and floorplan figures come from ``make GRADE=1200
check-clock-tree-routed``, ``check-slvt``, ``grid-tracks`` and
``check-floorplan`` on the same layout, the routed clock check with the
sign-off run's extracted parasitics.

The drop rose with the power, as the plan expected (about 2.5%). Its worst
point on both rails is the same leaf clock buffer as in release 1.0, at
(13.3, 129.9) beside correction bank 0 in the north-west corner. VSS leaves
0.13 points of the 3% limit.

Worst paths
-----------

The worst setup path at SS runs inside a lane, from the multiply's first
stage to its product, through a rippled carry of ten full adders that
synthesis chose because the path had time (+58.7 ps). The worst hold path at
FF runs between two lane-gated leaves, from a permutation select to its next
stage through one inverter (+15.7 ps)::

    Startpoint: g_lane[4].u_lane.s6_low[4]$_DFF_P_
    Endpoint: g_lane[4].u_lane.product[23]$_DFF_P_
      0.9800   data arrival time
      0.0587   slack (MET)

    Endpoint: g_permute[13].u_permute.s4_select_q[3]$_DFF_P_
      0.0157   slack (MET)

Flow against sign-off at FF
---------------------------

The flow times both corners in one session (tools notes, Two corners in one
session). Its last report, after the timing ECO stage, gave a worst hold of
+17.2 ps at FF on ``u_line_sum.g_set[5].g_group[0].sums[336]``, for which
sign-off reads +17.1 ps. Sign-off's worst, +15.7 ps at
``g_permute[13].u_permute.s4_select_q[3]``, is not among the flow's five
worst, and neither it nor the other four of sign-off's worst five passes an
RVT ``XOR2`` or ``XNOR2``, the cells whose fast arc the flow leaves out (488
of them in the grade). Before its repair the ECO stage read hold at -18.8 ps
on the same kind of layout, where sign-off found none below +14.7 ps, and
it added 64 hold buffers (20 and 44 in its two passes) that sign-off did not
ask for.

Views
-----

``make GRADE=1200 check-views-timing`` fails on one port::

    FAIL ss sum_*: sum_ready hold model 152.56 ps, flat 139.06 ps, 13.50 ps pessimistic (8.3 allowed)
    FAIL ss sum_*: sum_ready setup model 75.99 ps, flat 65.71 ps, 10.28 ps pessimistic (8.3 allowed)
    FAIL tt sum_*: sum_ready hold model 120.27 ps, flat 110.36 ps, 9.91 ps pessimistic (8.3 allowed)

No port is optimistic. The router writes the view, and its own flat timing of
sum_ready's worst hold path gives -152.68 ps, equal to the view, while OpenSTA,
which the check and sign-off use, gives -139.06 ps. The whole difference lies
in one ``AO32x1_ASAP7_75t_L`` on that path, whose minimum delay the router
takes as 23.3 ps and OpenSTA as 36.6 ps. A view written by OpenROAD's own
command was tried and came out with scalar tables and 22 ps optimistic, so it
was not used. The view is safe for the chip, which loses 13.5 ps of
sum_ready's hold budget, but it misses the project's tolerance. Every other
own check and every bad case passed on the grade's layout.
