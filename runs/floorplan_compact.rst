Compact slice floorplan trial
=============================

The compact slice's banks each stand on a feed point of their own
(specification, Release 3.0: the compact slice, Feed points). With eight
correction banks on the eight points of the north and south rows and four
image banks on the middle row, two arrangements follow from the data flow.
Both were placed, routed and timed through the whole flow at commit 6d2edd0,
with scan flops, clock gates, spare cells, OCV and uncertainty in, and each
final layout was judged by sign-off's timing, power and drop checks
(``signoff run signoff/projector_compact.toml --only timing,power,ir``,
trial "pairs" with ``-D layout`` on its own DEF).

* centre: the inner image banks 2 (MY) and 3 (R0) face the crossbar between
  them, so the read registers of all four image banks meet the permutation
  units, crossbar and lanes in the middle band.
* pairs: the inner image banks are turned (2 R0, 3 MY) to face the edge bank
  of their side across a shared read area, and the crossbar sits between
  their backs.

.. image:: floorplan_compact_centre.png
   :width: 48%

.. image:: floorplan_compact_pairs.png
   :width: 48%

Figures
-------

=========================================  ==================  ==================
figure                                     centre              pairs
=========================================  ==================  ==================
setup at SS, sign-off                      +37.7 ps            +36.1 ps
hold at FF / TT / SS, sign-off             +5.9 / 11.4 / 17.8  +1.6 / 9.0 / 23.2
clock latency / skew at SS, sign-off       265.7 / 32.6 ps     250.8 / 21.0 ps
power at TT, sign-off                      141.6 mW            141.9 mW
static drop VDD, sign-off                  16.9 mV (2.41%)     20.6 mV (2.95%)
static drop VSS, sign-off                  15.9 mV (2.27%)     16.7 mV (2.39%)
global route after placement, overflow     3,026 edges, 3,686  3,337 edges, 4,416
global route stage, overflow               3,183 edges, 4,032  3,683 edges, 4,756
detailed route, first and last pass        6,125 to 0          6,267 to 0
setup at SS, the flow's route stage        +26.8 ps            +14.6 ps
=========================================  ==================  ==================

Overflow is counted in gcell edges over the adjusted capacity and the tracks
that they lack; every such edge still had free tracks. Release 1.0's routing
had 83 edges over by 90 tracks. The overflow of both trials sits mostly in
x 45 to 60 um, the column of correction bank 1, image bank 2 and correction
bank 5, where signals must cross the banks on M5 to M7 beside the bank
straps.

Choice
------

We chose "centre". Its drop is 0.54 points lower on VDD, and "pairs" at
2.95% would leave almost no margin under 3%. The solver's worst node was not
traced to its cause in either trial. It routes with about 15% less overflow, and its
hold and setup are slightly better. "pairs" has the shorter clock tree
(15 ps less latency, 12 ps less skew), which both arrangements meet with
margin.

What this trial did not settle
------------------------------

* Both trials routed from the clock tree's database rather than from the
  first hold repair's, so their hold buffers went in after routing (design
  review R1). The closure record starts from the fixed flow.
* The IR figures rest on the banks' estimated powers (4 and 6 mW) and on
  typical-only bank views, as in release 1.0.
* Only two arrangements were placed. Turning correction banks or moving
  image banks onto band points would put two banks on one point (design
  review P2), so no third arrangement was tried.
