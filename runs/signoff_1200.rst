Sign-off of the 1.2 GHz grade
=============================

Two whole sign-offs of ``projector_1200`` ran with ``--record``. The first,
on the layout of commit a5ab9ea, ended with one fault item in error because
the project's own view check failed on the clean grade (First run, below).
The second ran on the layout that ``make GRADE=1200 final views`` built from
the sources of commit 244ec93, which bars AO32 cells (checkout 0e8ae9b, 8
threads; release 1.0 and the grade from synthesis to views in 4 min 9 s),
with the grade's views committed in ba34340. It took 22 min 27 s and ended::

    PASS  faults       21 of 21 items passed, 625 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS projector_1200: 31 passed; not applicable: antenna, levels, record

Every own check and every bad case then passed on the same layout (``make
GRADE=1200 -k`` with the checks and their ``-bad`` targets), and the placed
netlist proved equal to the grade's RTL (``make GRADE=1200 equiv``). The
figures below are from this second run unless a row says otherwise.

.. image:: layout_1200.png
   :width: 480

Against release 1.1
-------------------

======================================  ==================  ==================
figure                                  release 1.1         grade
======================================  ==================  ==================
period                                  952 ps              833 ps
setup, func, SS                         +28.4 ps            +60.4 ps
hold, FF / TT / SS                      +14.7 / +25.0 /     +15.0 / +28.1 /
                                        +39.7 ps            +39.2 ps
power at TT (bench workload)            141.5 mW            165.1 mW
static drop, VDD / VSS                  2.17% / 2.09%       2.36% / 2.35%
``clk`` latency and skew (sign-off)     268 ps, 25.2 ps     272.6 ps, 21.7 ps
``clk`` latest arrival and skew at SS,  301.5 ps, 28.4 ps   309.8 ps, 23.8 ps
routed (clock-tree check)
cells placed (sign-off)                 48,909              54,311
cells synthesized                       39,234              43,795
utilization (cells and banks)           56.5%               61.3%
starting utilization                    48.0%               51.6%
SLVT                                    6.7%                6.6%
grid share of M5 / M6 / M7 tracks       14.3 / 47.2 /       14.3 / 47.2 /
                                        47.4%               47.4%
coverage, lines / branches              99.4% / 99.3%       99.4% / 99.3%
mutants, all / control                  30 of 30, 18 of 20  30 of 30, 20 of 20
planted faults                          17 of 17            21 of 21
======================================  ==================  ==================

The release 1.1 figures are its whole sign-off on commit 41d886c. The grade's
clock, SLVT, grid and floorplan figures come from ``make GRADE=1200
check-clock-tree-routed``, ``check-slvt``, ``grid-tracks`` and
``check-floorplan`` on the same layout, the routed clock check with the
sign-off run's extracted parasitics. The clock-tree check before routing read
315.3 ps and 21.5 ps at SS.

The drop rose with the power, as the plan expected (about 2.5%), to 16.5 mV
on each rail at 165.1 mW with the banks at 4.6 and 6.9 mW. The worst VDD point
is correction bank 3's supply pin at (160.0, 115.1) on the east edge, and the
worst VSS point a leaf clock buffer at (13.7, 34.6) in the south-west. Both
rails leave 0.64 points of the 3% limit.

Worst paths
-----------

The worst setup path at SS runs inside a lane, from the multiply's first
stage to its product, through a rippled carry of ten full adders that
synthesis chose because the path had time (+60.4 ps). The worst hold path at
FF runs between two lane-gated leaves, from a permutation stage's lane enable
to its next stage through one inverter (+15.0 ps)::

    Startpoint: g_lane[13].u_lane.s6_low[4]$_DFF_P_
    Endpoint: g_lane[13].u_lane.product[23]$_DFF_P_
      0.9791   data arrival time
      0.0604   slack (MET)

    Startpoint: g_permute[13].u_permute.s4_lane_on$_DFF_P_
    Endpoint: g_permute[13].u_permute.s5_lane_on_q$_DFF_P_
      0.0150   slack (MET)

Flow against sign-off at FF
---------------------------

The flow times both corners in one session (tools notes, Two corners in one
session). Its last report, after the timing ECO stage, gave a worst hold of
+18.6 ps at FF. Its five worst endpoints are all scan inputs (``SI``), since
the flow leaves ``scan_en`` free. OpenSTA with sign-off's FF Liberty,
extraction and functional constraints, one corner loaded, reads the same five
pins within 3.1 ps of the flow:

===================================================  ========  ========
endpoint (``SI``)                                    flow      sign-off
===================================================  ========  ========
``u_line_sum.g_set[1].g_group[0].sums[275]``         +18.6 ps  +17.5 ps
``spare_22_SDFHx1_1``                                +18.9 ps  +21.5 ps
``u_ratio_buffer.s4_ratio_q[59]``                    +18.9 ps  +17.6 ps
``u_line_sum.g_set[0].g_group[0].sums[3]``           +19.0 ps  +20.1 ps
``u_tile_port.low_word[63]``                         +19.1 ps  +18.8 ps
===================================================  ========  ========

Sign-off's five worst (+15.0 to +17.4 ps, two of them ``D`` pins of
``s5_lane_on_q`` in permutation slices 13 and 2) are not among the flow's
five, and none of them passes an RVT ``XOR2`` or ``XNOR2``, the cells whose
fast arc the flow leaves out. Before its repair the ECO stage read hold at
-26.8 ps and setup at +49.0 ps, and it inserted 54 hold buffers (13 and 41
in its two passes); with its setup repair it added 42 cells net and routed 266
nets again.

Views
-----

``make GRADE=1200 check-views-timing`` passes on all three corners::

    TIMING ss sum_*   hold     1   155.24   155.24   +5.17   +5.17
    TIMING ss ahb_*   hold    48  -171.26   -17.50   -0.15  +10.19
    views timing: every port within 2.0 ps optimistic and 1% of its period pessimistic

The largest pessimism is 10.2 ps on the AHB-Lite inputs' hold (28.6 ps
allowed at ``hclk``) and 5.2 ps on ``sum_ready``'s (8.3 ps allowed). No port
is more than 1.2 ps optimistic (``ratio_*`` hold at SS, 2.0 ps allowed).
``make GRADE=1200 check-views-lef`` passes too.

First run
---------

The first whole sign-off ran on the layout that ``make GRADE=1200 final
views`` built from commit a5ab9ea (8 threads, 2 min 10 s from synthesis to
views), with the grade's views committed in 33c3d43. It took 18 min 51 s.
Thirty checks passed, and faults ended in error on one item::

    ERROR faults       20 of 21 items passed, 390 s
            error view_timing_broken: the command fails without the fault: make: *** [scripts/views.mk:11:
            check-views-timing] Error 1
    SIGNOFF FAIL projector_1200 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

Its figures were setup +58.7 ps, hold +15.7, +28.9 and +44.5 ps at FF, TT
and SS, 165.1 mW, and a drop of 2.57% on VDD and 2.87% on VSS. The fault's
command is the project's own view check, which failed on the clean grade, so
the planted damage could not be told from it::

    FAIL ss sum_*: sum_ready hold model 152.56 ps, flat 139.06 ps, 13.50 ps pessimistic (8.3 allowed)
    FAIL ss sum_*: sum_ready setup model 75.99 ps, flat 65.71 ps, 10.28 ps pessimistic (8.3 allowed)
    FAIL tt sum_*: sum_ready hold model 120.27 ps, flat 110.36 ps, 9.91 ps pessimistic (8.3 allowed)

The router writes the views, and its own flat timing of ``sum_ready``'s worst
hold path gave -152.68 ps, equal to the view, while OpenSTA, which the check
and sign-off use, gave -139.06 ps. The whole difference lay in one
``AO32x1_ASAP7_75t_L`` on that path, whose minimum delay the router took as
23.3 ps and OpenSTA as 36.6 ps. A view written by OpenROAD's own command came
out with scalar tables and 22 ps optimistic, so it was not used. The grade
now bars AO32 cells from synthesis and from the layout's repair (commit
244ec93, 1.2% more cells), and the second run above passed with the view
check.
