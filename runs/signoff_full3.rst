Whole sign-off run 5
====================

Run 5 reads the layout in which hold repair keeps 20 ps of setup slack (record
Port margins), with the die-area goal of the specification, 15 planted faults
and the committed hand-off views held to a fresh build. The RTL is the frozen
one of commit e0967ee, and the bench has the planted-fault and meeting cases
of the verification plan.

Run 5, commit 9708b57
---------------------

``signoff run signoff/projector.toml --record`` took 11 min 25 s on
15 cores and passed::

    PASS  slack        42 of 42 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 447 s
    PASS  ir           2 of 2 items passed, 570 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       15 of 15 items passed, 107 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS projector: 30 passed; not applicable: frozen, antenna, levels, record

A run without ``--record`` on the tree of commit bed89b4, with 13 of the
faults, had passed before with the same figures (31 passed, record within 2%
of run 4).

=========================  ================  ================
figure                     run 4 (97391cd)   run 5 (9708b57)
=========================  ================  ================
setup slack, SS            +15.7 ps          +28.4 ps
hold slack, FF             +16.3 ps          +15.3 ps
hold slack, TT / SS        +29.1 / +45.3 ps  +26.8 / +42.7 ps
static drop VDD / VSS      2.17% / 2.09%     2.17% / 2.09%
power on the workload      141.6 mW          141.6 mW
clock latency / skew       268 / 23.2 ps     268 / 24.2 ps
cell area                  8,050 um2         8,035 um2
die area                   22,274 um2        22,274 um2
line / branch coverage     99.4% / 99.3%     99.4% / 99.3%
mutants, all / control     30 / 19 of 20     30 / 18 of 20
faults                     none planted      15 of 15 caught
=========================  ================  ================

The worst setup path is a lane multiplier, from ``u_read_crossbar`` lane 0's
``value[0]`` to ``product[18]``. The worst hold path at FF is a scan path
inside the scatter-add unit (``s7_add[407]`` to the scan input of
``s7_add[405]``), at 5 ps under the repair margin as in run 4. The die area
of 22,274 um2 lies inside the goal of 22,050 to 22,500 um2.

Mutant 109 (``room_for``'s rank 0 stuck at 0 for ``in_row3``) survives this
draw where run 4 had set it aside, so the control share is 18 of 20 against a
bar of 14. The rank of unit 3 is never 0, so no output can change, as the
verification plan explains. Mutant 104 survives as before.

Own checks
----------

``make checks checks-bad`` and the floorplan, GDS layer, view, feed-point
checks and their bad cases ran on run 5's layout with its parasitics, and
every check passed and every bad case failed on its line:

* clock insertion 301.1 ps and skew 28.0 ps at SS on the routed database
  (231.5 and 22.1 ps at TT, 192.1 and 19.6 ps at FF)
* SLVT 6.7% of 48,666 cells
* all 16 scan chains shift clean, and no control output is unknown after each
  reset
* grid tracks M5 14.3%, M6 47.2% and M7 47.4%
* the timing views within 2 ps optimistic and 1% of the period pessimistic of
  flat timing at SS, TT and FF, and the LEF read back with pins, supplies and
  obstructions as specified
* the committed feed points equal those generated from the floorplan

What was not checked
--------------------

Sign-off's DRC ran its 258 rules on 48 of the die's 238 windows of 10 um, so
the other 190 windows were not checked in this run. Four more draws on the
same layout (``signoff run signoff/projector.toml --only drc --seed N`` for N
from 1 to 4) each ran the deck on another 48 windows and passed, in 248 to
263 s. The draws may overlap, and how many distinct windows the five draws
covered together was not counted, so the whole die is still not known to be
clean. Inside the windows the
banks are black boxes taken as their LEF pins, and 91,220 markers in 13 rules
that stock blocks break too are not judged. ASAP7 has no LVS deck, so LVS
traced the GDS's metal and vias to the cells' pins and extracted no device.
The clock gate left unforced in reset is not among the faults, because no
check can see it (verification plan, Planted faults).
