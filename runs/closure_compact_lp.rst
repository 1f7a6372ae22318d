Low-power slice closure
=======================

The low-power slice was closed on release 3.0's floorplan with the flow of
commit 1053889 and the gates of the final trial (Low-power slice gate
trials). The stages run as in release 3.0 (floorplan, placement, clock tree,
hold with the fast corner alone on the placed database, routing from it, the
timing ECO, hold with the fast corner alone on the routed database), and the
final database then comes from the setup and hold rounds described below.

Stages
------

The flow's setup figures use the router's own extraction, which reads
setup pessimistically (below). Sign-off's figures are from
``signoff run signoff/projector_compact_lp.toml --only
slack,clocks,electrical,power,ir,...`` on the final layout (run so_lp3).

=====================  ======================================================
stage                  result
=====================  ======================================================
placement              setup +8.9 ps (estimate); 68% of the core used
clock tree             155 buffers; insertion 309.2 ps, latency spread 73.8
                       ps at SS (flow's estimate, derates in)
``cts_hold``           hold -30.4 to +17.0 ps at FF; 4,558 hold buffers
routing, global        setup -94.2 ps at SS; the tool's setup repair resized
                       4,332 cells and put in 244 hold buffers in its
                       two-corner session
routing, detailed      6,127 violations in the first pass, 0 at the end;
                       setup +2.7 ps, hold -0.9 ps
timing ECO             setup -4.4 ps repaired to +9.5 ps; 319 nets routed
                       again, router violations 0
``hold``               252 hold buffers, 258 nets routed again, router
                       violations 0; hold +7.7 ps to +12.5 ps at FF
rounds                 round 1: setup +3.9 ps at SS (slow corner alone) and
                       hold +12.5 ps at FF met, nothing repaired; the final
                       DEF equals the one built without the rounds
final                  setup +9.4 ps at SS after the hold repair, with both
                       corners loaded
sign-off               setup +31.8 ps at SS; hold +12.5 ps at FF, +23.8 ps
                       at TT, +42.3 ps at SS; latency 261.0 ps, skew 36.3
                       ps; 109.2 mW at TT
=====================  ======================================================

Violations by class
-------------------

* Setup at global route on the banks' write data, as in release 3.0: the
  fast-corner hold repair puts buffers on the bank inputs (50 ps of input
  hold), and only the slow corner sees what they cost. The setup repair at
  global route clears them by sizing.
* Router violations: 6,127 in the first pass of detailed routing, none after
  the last; the ECO and hold stages end with none.
* Hold after routing, -0.9 ps at FF in the flow: repaired to +12.5 ps by the
  routed hold stage.

Setup and hold rounds
---------------------

The hold sessions load the fast corner alone, as sign-off times hold, and
cannot see setup at SS. Release 3.0's final stage stopped when the hold
buffers broke setup, with nothing to repair it. The flow now has a rounds
stage after the hold stage, which a level takes with ``timing_rounds`` above
zero: setup repair with the slow corner alone, then hold repair with the fast
corner alone, one session each, until both meet their margins on one
database, and a failure after the last round. A session whose check already
meets its margin changes nothing. The low-power slice takes up to three
rounds.

The stage was tried on copies of release 3.0's hold database with release
3.0's margins (0 ps setup at SS, 10 ps hold at FF):

======================================  ==========================================  ==============
case                                    rounds                                      result
======================================  ==========================================  ==============
release 3.0 as built                    setup +35.5, hold +13.9, nothing repaired   met, output
                                                                                    equal to input
clock tightened to 912 ps               setup -4.5 to +8.7, hold +12.2              met in round 1
10,413 hold buffers added at FF alone   setup -135.7 to +12.0, hold +14.1           met in round 1
clock tightened to 882 ps               setup -34.5 to +5.3, hold +2.8 to +8.3;     met in round 3
                                        hold +8.3 to +11.6; nothing left
clock tightened to 802 ps               setup -114.5 to -54.3 over three rounds     fails after
                                                                                    round 3
======================================  ==========================================  ==============

The hold repair works on estimated wires and can end a few ps short of its
margin once the wires are extracted, so a hold session that ends short is
followed by one that aims higher, while the result is still judged against
the level's margin.

The flow's timer against sign-off's
------------------------------------

Release 3.0's record found the flow's setup 10 to 30 ps below sign-off's,
because the router's extraction holds about 19% more wire capacitance. The
cause is the router's extraction engine, not a setting. One script, run in
the router and in OpenROAD on release 3.0's final DEF with the same rules
file, via resistances and options, gave 57.57 pF to ground and 23.29 pF of
coupling in the router (80.86 pF) and 28.04 and 40.00 pF in OpenROAD
(68.04 pF), whose SPEF equals sign-off's apart from its date. The worst
setup at SS, timed by the router on each SPEF, was +35.55 ps and +46.66 ps
(sign-off +47.16 ps). Of the router's extra 12.8 pF, 3.2 pF comes from the
power grid's stripes and rails and most of the rest from wires with metal
both above and below, which small test layouts read 10 to 28% higher in the
router. No option of the router's extraction closes the gap: the coupling
threshold moves charge between ground and coupling without changing the
total or the timing, three options are accepted and ignored, and the closest
(``-cc_model 1 -context_depth 1``, 71.50 pF, +44.12 ps) gets there by
cutting real coupling. The details are in the tools notes (Extraction).

Running OpenROAD's extraction in the stages and reading its SPEF back
matched sign-off on that layout. It was not taken into the flow: the stages
that extract are shared by every level, so the change would have to be a
level setting, and it would add about a minute to each of six or seven
extractions a run. The low-power slice keeps the safe bound (the ECO repairs
setup to zero in the flow's terms), which costs it the sizing of about 10 ps
of setup; the power breakdown (Low-power slice power) puts the logic that
such sizing touches at a few mW in all.

Not run
-------

* The rounds stage was not exercised on the low-power slice with a broken
  setup; its only run there met both checks in the first round.
* The OpenROAD extraction was tried on release 3.0's final layout alone, and
  not through a whole flow run.
