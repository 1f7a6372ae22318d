Trial netlist through routing
=============================

The first synthesized netlist of the whole RTL (38,120 cells, LANES = 16,
four line-sum sets and four beats of row read-ahead) was taken through the
layout stages at 8 threads, in 3 min 15 s from floorplan to GDS.

Synthesis counted 38,360 cells and 10,102 registers at LANES = 16
(9,686 um2 with the macros, 6,109 um2 without) and 33,109 cells and 9,796
registers at LANES = 8 (9,022 um2 and 5,445 um2). Eight lanes save 14% of
the cells but halve the back pass to 0.5 entries a cycle, below its 0.85
target, so LANES stays at 16. Both counts lie below the planned 50,000, so
the outline was sized from the measured cell area, not from the plan's
estimate.

Floorplan
---------

The core came to 159.41 x 127.44 um (aspect 1.251) for a starting
utilization of 47.9%, with the die 163.73 x 131.76 um. The first detailed
route left 873 router violations, all at the pins of the four inner
correction banks (1, 2, 5 and 6), whose pin edges fell off the M4 track
grid. Snapping each bank's far edge to a 0.432 um grid put the pins on
tracks, and the next route ended with no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - TNS
     - hold WNS
     - area, utilization
   * - placed
     - +35.8 ps
     - 0
     - not timed
     - 10,798 um2, 53%
   * - clock tree
     - +18.6 ps
     - 0
     - +10.0 ps
     - 11,152 um2, 55%
   * - global route
     - +17.3 ps
     - 0
     - +10.1 ps
     -

The worst placed paths ran through the multiply lanes, from the crossbar's
lane registers and the pass control's weight copy (fanout 33) into the top
product bits, at +35.8 to +52 ps. The worst one outside the lanes went into
the scatter-add's alias combine at +45.6 ps. Placement and global route each
showed five grid-cell edges at or one track over the adjusted capacity, with
free tracks on neighbouring layers, and no overflow remained.

Not run on this netlist: the sign-off checks on the routed layout, timing
with extracted parasitics, the shift mode, and the power and drop checks.
The grid check of the placed design failed on the 16 chain-end drivers added
at stitching, which were left off the supply nets.
