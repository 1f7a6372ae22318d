Power grid for point feeds
==========================

The first whole sign-off run measured a static drop of 13.63% on VDD and
13.03% on VSS against the limit of 3%. Its power check gave 141.6 mW, of which
the twelve banks draw 122.6 mW: the Liberty figures of the macros
(58.6 mW) plus the estimates of 4 mW for each image bank and 6 mW for each
correction bank, which sign-off adds to each instance. A correction bank thus
draws about 17 mA from an area of 8.4 x 33.6 um, some 45 times the current
density of the logic. The average drop was already 33.7 mV, so the whole grid
was too weak, not one corner.

Cause
-----

The solver's segment currents and the drop around single feed points show
three causes.

* The twelve feed points of a rail stood on a 40 um grid whose outer columns
  were 27 um in from the west and east edges, where the image banks and the
  corner correction banks sit.
* Each point fed one 0.544 um M7 strap, and its first segments carried up to
  15 mA. One 0.544 um strap has 0.74 ohm per um, so most of the drop lay
  within a few microns of each point.
* The M6 straps (0.288 um at 5.4 um) spread the current sideways too weakly.
  With the kit's width table, no M6 or M7 strap can be wider than 0.544 um, so
  more metal means a finer pitch.

Fix
---

* Feed points: every point of a 40 um grid centred on the die that falls
  inside it, five columns by four rows, 20 a rail. The pitch is the one
  that the specification sets until chip integration gives the positions.
* M6 and M7 straps 0.544 um wide at a 2.7 um pitch for each VDD and VSS pair.
* Bank straps on M5 0.216 um wide at 1.08 um, which doubles the vias into
  the banks' M4 stripes.

The pitches were chosen with the solver on the routed database of the first
whole run, with sign-off's instance powers, layer resistances and feed points,
each variant rebuilt only in the grid (VDD, worst drop):

===============================================  ==========
grid                                             worst drop
===============================================  ==========
as built, 12 points                              13.63%
20 points                                        5.16%
20 points, M6 0.544 at 5.4, M7 0.544 at 5.4      3.59%
20 points, M6 and M7 0.544 at 2.7                2.44%
as above, bank straps 0.216 at 1.08              2.17%
20 points, M6 and M7 0.544 at 1.8                2.01%
===============================================  ==========

A 1.8 um pitch would leave M6 too few tracks for its 80 mm of signal wire, so
2.7 um was taken. Bank grids of their own on M6 and M7 cut the core straps
over the banks and made the drop worse (3.9%).

Result
------

On the rebuilt layout (commit 70e33a3), ``signoff run --only power,ir`` gave::

    PASS  power        4 of 4 items passed, 264 s
    VDD  Percentage drop  : 2.17 %
    VSS  Percentage drop  : 2.09 %

The layout routes with no violation. The first whole run on it (setup
+11.2 ps, hold +8.6 ps) failed only on a port buffer that repair had taken
away, which the record Whole sign-off runs 2 to 4 gives with its fix.
``make grid-tracks`` gives the grid's share of tracks as M5 14.3%, M6 47.2%
and M7 47.4%, against 7.7%, 14.2% and 12.0% before.

The feed points stand up to 3 um from the die edge. If chip integration places
the bumps elsewhere, or on a coarser grid for each rail, the check must be
rerun with those positions.
