Runs
====

Each row is one layout pass. Setup is the worst slack at SS in func, hold
the worst at FF. The run records named in the last column give the cause and fix.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - router DRC
     - cell area
     - record
   * - trial netlist
     - route
     - +17.3 ps (global route)
     - 0
     - +10.1 ps
     - 0
     - 0
     - 11,152 um2
     - Trial netlist through routing
   * - clock run 1 (own H-tree)
     - route
     - +20.9 ps
     - 0
     - -3.9 ps
     - 0
     - 0
     -
     - Clock tree and first clean route
   * - clock run 2
     - route
     - +12.9 ps
     - 0
     - +6.9 ps
     - 0
     - 0
     - 11,657 um2
     - Clock tree and first clean route
   * - clock run 3
     - route
     - +33.6 ps
     - 0
     - +9.5 ps
     - 0
     - 0
     - 11,663 um2
     - Clock tree and first clean route
   * - clock run 4
     - GDS, whole sign-off
     - +34.8 ps (sign-off)
     - 0
     - +8.2 ps (sign-off)
     - 0
     - 0
     - 7,923 um2 without macros
     - Clock tree and first clean route, First whole sign-off run
   * - grid run (M6 and M7 at 2.7 um)
     - GDS, whole sign-off
     - +11.2 ps (sign-off)
     - 0
     - +8.6 ps (sign-off)
     - 0
     - 0
     - 7,913 um2 without macros
     - Power grid for point feeds, Whole sign-off runs 2 to 4
   * - port nets held
     - GDS, whole sign-off, pass
     - +53.4 ps (sign-off)
     - 0
     - +6.8 ps (sign-off)
     - 0
     - 0
     - 7,887 um2 without macros
     - Whole sign-off runs 2 to 4
   * - hold margin 20 ps
     - GDS, whole sign-off, pass
     - +15.7 ps (sign-off)
     - 0
     - +16.3 ps (sign-off)
     - 0
     - 0
     - 8,050 um2 without macros
     - Whole sign-off runs 2 to 4
   * - hold repair keeps 20 ps of setup
     - GDS, whole sign-off, pass
     - +28.4 ps (sign-off)
     - 0
     - +15.3 ps (sign-off)
     - 0
     - 0
     - 8,035 um2 without macros
     - Port margins, Whole sign-off run 5
   * - release 1.0 (b0c5efc), clean rebuild
     - GDS, release run and whole sign-off, pass
     - +28.4 ps (sign-off)
     - 0
     - +15.3 ps (sign-off)
     - 0
     - 0
     - 8,035 um2 without macros
     - Release 1.0
   * - release 1.1 ECO (clips) on release 1.0's database
     - ECO, GDS, whole sign-off of projector_clips, pass
     - +28.4 ps (sign-off)
     - 0
     - +14.7 ps (sign-off)
     - 0
     - 0
     - 8,075 um2 without macros
     - Release 1.1 ECO
   * - release 1.1 (4659418), clean rebuild
     - ECO, GDS, release run and whole sign-off of both levels, pass
     - +28.4 ps (sign-off)
     - 0
     - +14.7 ps (sign-off)
     - 0
     - 0
     - 8,075 um2 without macros
     - Release 1.1
   * - grade trial, release 1.1's RTL at 833 ps (1dfd57c)
     - place
     - -54.1 ps (flow, func)
     - -1,668 ps
     - not timed
     - 0
     - not routed
     - 6,419 um2 synthesized
     - Trial of release 1.1 at 833 ps
   * - grade, new RTL synthesized for the whole period (280d8b0)
     - route
     - +40.9 ps (flow, func)
     - 0
     - +5.4 ps (flow)
     - 0
     - 0
     - 6,977 um2 synthesized
     - Closure of the 1.2 GHz grade
   * - grade, synthesized for 92% (8bfd715)
     - GDS, sign-off slack, electrical and clocks
     - +11.9 ps (sign-off)
     - 0
     - +14.7 ps (sign-off)
     - 0
     - 0
     - 7,098 um2 synthesized
     - Closure of the 1.2 GHz grade
   * - grade with spares and timing ECO (a5ab9ea)
     - GDS, whole sign-off, view check failed
     - +58.7 ps (sign-off)
     - 0
     - +15.7 ps (sign-off)
     - 0
     - 0
     - 9,065 um2 without macros
     - Sign-off of the 1.2 GHz grade
   * - grade without AO32 cells (244ec93)
     - GDS, whole sign-off, SIGNOFF PASS
     - +60.4 ps (sign-off)
     - 0
     - +15.0 ps (sign-off)
     - 0
     - 0
     - 9,096 um2 without macros
     - Sign-off of the 1.2 GHz grade
   * - release 2.1 edit, OR of bits 0 to 23 (f84f319)
     - GDS, whole sign-off, setup failed
     - -16.1 ps (sign-off)
     - -46.5 ps (sign-off, 4 endpoints)
     - +15.0 ps (sign-off)
     - 0
     - 0
     - 9,096 um2 without macros
     - Release 2.1 edit
   * - release 2.1 edit, OR of bits 0 to 20 (4d309f8)
     - GDS, whole sign-off, faults' build failed on one fault
     - +40.2 ps (sign-off)
     - 0
     - +15.0 ps (sign-off)
     - 0
     - 0
     - 9,096 um2 without macros
     - Release 2.1 edit
   * - compact trial "centre" (6d2edd0)
     - GDS, sign-off timing, power and drop
     - +37.7 ps (sign-off)
     - 0
     - +5.9 ps (sign-off)
     - 3,183 edges, 4,032 tracks
     - 0
     - 7,966 um2 without macros (flow)
     - Compact slice floorplan trial
   * - compact trial "pairs" (6d2edd0)
     - GDS, sign-off timing, power and drop
     - +36.1 ps (sign-off)
     - 0
     - +1.6 ps (sign-off)
     - 3,683 edges, 4,756 tracks
     - 0
     - not taken
     - Compact slice floorplan trial
   * - compact, routed from the held tree, padding, density 0.81 (23bc221)
     - GDS, sign-off timing
     - +26.8 ps (sign-off)
     - 0
     - +15.3 ps (sign-off)
     - 3,304 edges, 4,148 tracks
     - 0
     - 8,246 um2 without macros (flow)
     - Compact slice closure
   * - compact, no padding, density 0.72 (7fdb63e)
     - GDS, whole sign-off (faults: 2 commands rebuilt the sources)
     - +47.2 ps (sign-off)
     - 0
     - +12.3 ps (sign-off)
     - 3,362 edges, 4,750 tracks
     - 0
     - 8,178 um2 without macros
     - Compact slice closure
   * - release 3.0 (4bec57a)
     - whole sign-off with --release
     - +47.2 ps (sign-off)
     - 0
     - +12.3 ps (sign-off)
     - 3,362 edges, 4,750 tracks
     - 0
     - 8,178 um2 without macros
     - Release 3.0
   * - low-power first trial (85294ab)
     - routed; sign-off slack, clocks, power, drop
     - +26.8 ps (sign-off)
     - 0
     - +11.4 ps (sign-off)
     - 4,604 tracks (last global route)
     - 0
     - 109.5 mW (cell area not read)
     - Low-power slice gate trials
   * - low-power hand taps
     - held tree (not routed)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Low-power slice gate trials
   * - low-power final (1053889)
     - routed; sign-off without lock, bench, faults and record
     - +31.8 ps (sign-off)
     - 0
     - +12.5 ps (sign-off)
     - 3,795 tracks (last global route)
     - 0
     - 8,189 um2 without macros; 109.2 mW
     - Low-power slice closure, Low-power slice power
   * - low-power whole sign-off with --record (layout of 1053889)
     - whole sign-off, SIGNOFF PASS
     - +31.8 ps (sign-off)
     - 0
     - +12.5 ps (sign-off)
     - 3,795 tracks (last global route)
     - 0
     - 8,189 um2 without macros; 109.2 mW
     - Low-power slice sign-off
   * - release 3.1 (37c46c6)
     - whole sign-off with --release
     - +31.8 ps (sign-off)
     - 0
     - +12.5 ps (sign-off)
     - 3,795 tracks (last global route)
     - 0
     - 8,189 um2 without macros; 109.2 mW
     - Release 3.1
   * - release 2.1, AHB-Lite edit on the saturation edit (183e864)
     - whole sign-off with --record
     - +40.1 ps (sign-off)
     - 0
     - +15.0 ps (sign-off)
     - incremental route of 12 nets only
     - 0
     - 9,096 um2 without macros; 165.1 mW
     - AHB-Lite mend
   * - release 3.1, new layout with the AHB-Lite mend (183e864)
     - whole sign-off with --record
     - +26.6 ps (sign-off)
     - 0
     - +13.2 ps (sign-off)
     - 3,697 tracks (last global route)
     - 0
     - 8,268 um2 without macros; 110.0 mW
     - AHB-Lite mend
   * - release 2.1 with the AHB-Lite mend (1a4f631)
     - whole sign-off with --release
     - +40.1 ps (sign-off)
     - 0
     - +15.0 ps (sign-off)
     - incremental route of 12 nets only
     - 0
     - 9,096 um2 without macros; 165.1 mW
     - Release 2.1
   * - release 3.1 with the AHB-Lite mend (1a4f631)
     - whole sign-off with --release
     - +26.6 ps (sign-off)
     - 0
     - +13.2 ps (sign-off)
     - 3,697 tracks (last global route)
     - 0
     - 8,268 um2 without macros; 110.0 mW
     - Release 3.1
