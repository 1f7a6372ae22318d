Compact slice closure
=====================

The compact slice was closed on the "centre" arrangement (Compact slice
floorplan trial), with the flow of commit 7fdb63e. The stages run in this
order: floorplan, placement, clock tree, hold with the fast corner alone on
the placed database (``cts_hold``), routing from that database, the timing
ECO on the routed database (setup, both corners), and hold with the fast
corner alone on the routed database (``hold``). The final stage then reads
setup at the slow corner and stops if the hold repair broke it.

Stages
------

The flow's figures below use the router's own extraction, which reads
setup pessimistically (below). Sign-off's figures are from
``signoff run signoff/projector_compact.toml --only timing`` on the final
layout.

=====================  ======================================================
stage                  result
=====================  ======================================================
placement              setup +10.9 ps (estimate); global route 2,937 gcell
                       edges over by 3,906 tracks
clock tree             insertion 294.5 ps, latency spread 65.4 ps at SS
``cts_hold``           hold -30.2 to +20.0 ps at FF; 4,303 hold buffers
routing, global        setup -59.4 ps, 3,362 edges over by 4,750 tracks;
                       setup repair to +27.7 ps, 95 hold buffers kept it
routing, detailed      6,471 violations in the first pass, 0 at the end;
                       setup +35.5 ps, hold +4.8 ps
timing ECO             nothing to repair (setup at or above zero)
``hold``               193 hold buffers, 198 nets routed again, router
                       violations 0; hold +13.9 ps at FF
final                  setup +35.5 ps at SS after the hold repair
sign-off               setup +47.2 ps at SS; hold +12.3 ps at FF, +23.9 ps
                       at TT, +38.8 ps at SS
=====================  ======================================================

Violations by class
-------------------

* Hold buffers of the first repair did not reach the layout. Routing loaded
  the clock tree's database, not the hold stage's, so in the trial 1,636 hold
  buffers went in on the routed database and 1,640 nets were routed again.
  Fix: the compact settings route from ``cts_hold`` (design review R1). The
  routed hold repair now adds 193 buffers.
* Setup at global route on the correction banks' write data (25 endpoints,
  worst -59.4 ps on bank 5's ``wdata_in[53]``): the fast-corner hold repair
  puts buffers on the bank inputs, which need about 50 ps of hold, and cannot
  see the slow corner. The setup repair at global route clears them by
  sizing (4,428 cells resized). The tool's setup repair also keeps hold at
  the fast corner while it works, and put in 95 hold buffers in that
  two-corner session; the fast-corner sessions do all other hold repair.
* Router violations: 6,471 in the first pass of detailed routing, none after
  the last. Overflow is discussed below.
* Hold after routing, +4.8 ps at FF in the flow: repaired to 10 ps plus by
  the routed hold stage (+13.9 ps); sign-off reads +12.3 ps.

The flow's timer against sign-off's
------------------------------------

Releases 2.0 and 2.1 read setup 15 to 30 ps worse in the flow than in
sign-off on the same layout. On the compact slice's first routed trial the
worst path was the same in both (lane 14's multiplier, ``s5_weight[1]`` to
``product[22]``), +26.8 ps in the flow and +37.7 ps in sign-off. The launch
and capture clocks agreed within 4 ps; the data path was 11.8 ps slower in
the flow, spread over its 30 cells. Each candidate was tested on the final
layout in one session with the slow corner alone:

==============================================  ==================
timing of the trial's final layout              worst setup at SS
==============================================  ==================
flow extraction, flow constraints, 2 corners    +8.1 ps
flow extraction, slow corner alone              +8.1 ps
flow extraction, sign-off's constraints         +8.1 ps
flow extraction written to SPEF and read back   +8.1 ps
flow extraction with a process corner defined   +8.1 ps
sign-off's SPEF, flow constraints               +37.6 ps
sign-off's SPEF, sign-off's constraints         +37.6 ps
sign-off, its own session                       +37.7 ps
==============================================  ==================

Constraints, corners, derates (which both take from the same SDC), clock
latency and the bank derates change nothing. The extraction does: with the
same rules file, the router's extraction of the trial held 55.7 pF to ground
and 23.3 pF of coupling, and sign-off's 27.6 pF and 39.0 pF, 19% less in all
(Tools notes, Extraction). Closure therefore takes the flow's setup as a
bound that errs safe: the timing ECO repairs setup to zero in the flow's
terms, which leaves sign-off about 10 to 30 ps above, and no path that the
flow passes fails in sign-off. Hold paths are short and read alike (+13.9
in the flow against +12.3 ps in sign-off), so the hold stage keeps a 10 ps
margin.

Placement density and overflow
------------------------------

Global routing of the compact slice overflows about 40 times as many gcell
edges as release 1.0's (83 edges by 90 tracks), mostly in the column of
correction bank 1, image bank 2 and correction bank 5 (x 45 to 60 um), where
signals cross the banks on M5 to M7 beside the bank straps. Every edge still
had free tracks, and detailed routing ends clean. Two placements were closed
through the whole flow:

==================================  =====================  =====================
figure                              a site of padding,     no padding,
                                    density 0.81           density 0.72
==================================  =====================  =====================
cells over the free rows            80.5%                  69.4%
global route after placement        3,026 edges, 3,686     2,937 edges, 3,906
global route stage                  3,304 edges, 4,148     3,362 edges, 4,750
detailed route, first pass          6,409                  6,471
setup at SS, flow after hold        +14.8 ps               +35.5 ps
setup at SS, sign-off               +26.8 ps               +47.2 ps
hold at FF, sign-off                +15.3 ps               +12.3 ps
==================================  =====================  =====================

The padded placement was asked for 0.78 and the placer took 0.81, the
lowest that its padded area allows. Without padding the layout read 20 ps
more setup in sign-off for a little more overflow at the routing stage, and
we took it. Which paths gained was not traced.

Not done or not settled
-----------------------

* The hold stages cannot guard setup at SS; the final stage's check reads
  the flow's pessimistic setup and would stop the build, but no repair
  follows it.
* The overflow column at x 45 to 60 um leaves few free tracks for later
  metal-only fixes there (Integration notes, Spare cells).
* The extraction difference was measured on the compact slice only.
