First whole sign-off run
========================

``signoff run signoff/projector.toml --record`` on run 4 of the clock-tree
record (39,230 synthesized cells, routed, GDS merged) took 21 min 28 s. The
verdict lines are in ``runs/signoff_full1.txt``::

    PASS  slack        42 of 42 items passed, 372 s
    PASS  drc          3 of 3 items passed, 943 s
    PASS  lvs          7 of 7 items passed, 570 s
    OPEN  ir           0 of 2 items passed, 1106 s
      fail drop/VDD: 13.627 % (at most 3), 95.4 mV at g_correction_bank[0].u_correction_bank.u_regfile (6.34, 115.104)
      fail drop/VSS: 13.028 % (at most 3), 91.2 mV at g_correction_bank[4].u_correction_bank.u_regfile (6.34, 18.72)
    OPEN  structure    5 of 6 items passed, 84 s
      fail unread_input: ahb_htrans[0]

Figures: setup slack +34.8 ps, hold slack +8.2 ps, power 141.6 mW on the
workload, 46,504 timed endpoints. Every other check passed or had nothing to
judge (antenna, frozen, rebuilt, levels, faults). The failures of equiv, rtl,
crossings, power, clocks and record were only pending rows under which
nothing failed, and those rows are removed.

The DRC pass covers a sample of the die. Sign-off's subsets on the same layout
ran the deck on 48 of the die's 238 windows of 10 um (record Clock tree and
first clean route, run 4). This run's own report is not kept, and its DRC is
taken to have sampled the die in the same way, so most of the die was not
checked.

Diagnosis
---------

* ``ahb_htrans[0]`` is unread by design: NONSEQ and SEQ are served alike, so
  only ``htrans[1]`` separates an active transfer from IDLE or BUSY. It is now
  listed under ``[[allow]]`` with that reason.
* The drop is real. The worst points sit in the two west corner correction
  banks, the farthest cells from the twelve M7 feed points, whose nearest
  columns stand at x = 26.5 and 27.3 um. The macros draw 64 mW of the 141.6 mW
  and reach the grid only through M5 straps at a 2.16 um pitch over their M4
  supply pins. A grid sized against point feeds (denser M6 and M7 near the
  banks, feed points that reach the corners) has not been tried. The miss
  stays in ``signoff/pending`` with its figure.

Not run after this: the routed clock check with sign-off's parasitics, the
scan shift simulation on the routed netlist, and a second whole run.
