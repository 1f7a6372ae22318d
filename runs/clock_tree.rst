Clock tree and first clean route
================================

These runs took the synthesized RTL (39,242 cells, 10,720 registers, five
line-sum sets) from the floorplan to a routed GDS at 8 threads, about two
minutes a pass. The die is 166.32 x 133.92 um and the core 162.0 x 129.6 um,
for a starting utilization of 47.8%. Insertion and latency spread below are the
flow's own figures at the slow and fast corners. The spread is the latest late
arrival minus the earliest early one, so the derates are in it, and it is not
the skew that the 80 ps limit bounds. That skew is measured by the clock-tree
check script and by sign-off's clock check (28.0 ps and 24.2 ps on run 5's
routed layout).

Run 0 kept the first clock-tree script, which put the SRAM clock pins on the
tree builder's macro tree. The SRAMs then ran up to 312 ps late against
108 ps of latency spread at SS. Run 1 built its own H with four quadrant taps below an
M6/M7 trunk. The four trees came out up to 17 ps apart, for 77.6 ps of latency
spread at SS, and fast-corner hold missed by 3.9 ps. Run 2 kept the trunk but let the
tree builder serve all four quadrants from one centre buffer, which brought
the spread to 63.6 ps and hold to +6.9 ps.

Sign-off's subsets on run 2 found two faults. Six clock nets had no
parasitics because each was named like its driver (``clock_center``), and 39
ports met logic with no buffer (``ahb_haddr[0]`` and 38 more). The routing
check also stopped on ``DRT-0233 V9 does not have any vias``, since the
derived LEF kept V9 and Pad above the removed M9. Run 3 renamed the nets,
buffered every port and dropped V9 and Pad from the derived LEF. Run 4 also
fixed chains 0 to 14 on clk and chain 15 on hclk, made ``ICGx*_R`` and
``ICGx*_SL`` dont-use after repair had swapped 550 leaf gates to SLVT, and
tied every late cell to the supply nets before each save.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS
     - hold WNS
     - overflow
     - router DRC
     - insertion slow/fast
     - latency spread slow/fast
     - area, utilization
   * - 0
     - clock tree
     - +20.2 ps
     - +10.0 ps
     -
     -
     - SRAM pins 312 ps
     - 108 ps slow
     - 11,574 um2, 55%
   * - 1
     - route
     - +20.9 ps
     - -3.9 ps
     - 0
     - 0
     - 304.7 / 192.2 ps
     - 77.6 / 47.4 ps
     -
   * - 2
     - route
     - +12.9 ps
     - +6.9 ps
     - 0
     - 0
     - 299.6 / 192.0 ps
     - 63.6 / 46.1 ps
     - 11,657 um2, 55%
   * - 3
     - route
     - +33.6 ps
     - +9.5 ps
     - 0
     - 0
     - 302.4 / 192.1 ps
     - 67.5 / 45.3 ps
     - 11,663 um2, 56%
   * - 4
     - route, extracted
     - +18.5 ps
     - +8.3 ps
     - 0
     - 0
     - 296.5 / 184.5 ps
     - 62.1 / 43.2 ps
     - 11,703 um2, 56%

Run 4's global route reported four grid-cell edges over the adjusted
capacity, each with free tracks, and detailed routing went 4,476, 945, 314,
78, 24 and 0 violations. Sign-off's subsets on run 4 read setup +34.8 ps
(func, SS), hold +8.2 ps (FF, both modes), clock latency 255 ps, skew 18.1 ps,
port skew 9.0 ps and clock slew 35.7 ps, with placement, grid, macros,
routing, DRC and LVS clean. Sign-off's DRC ran the deck on only 48 of the
die's 238 windows of 10 um, a sample that it draws on a die of this size, so
the other 190 windows were not checked. Fast-corner hold keeps only about
8 ps.
