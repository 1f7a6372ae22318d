AHB-Lite mend
=============

Two faults of ``ahb_regs`` were present in every release up to 3.1
(specification, AHB-Lite mend). This record holds the runs that showed them,
the runs of the mend in releases 2.1 and 3.1, and what stays open.

The faults before the mend
--------------------------

The locked bench's new ``review`` case reads ``STATUS`` back to back after a
single ``CTRL`` and a single ``DIAG_MAP0`` write. On release 3.0's sources
(``signoff run signoff/projector_compact.toml --only design,bench``) it
failed on both writes::

    mismatch at cycle 2018: STATUS.update_pending clear in the transfer right after a write of 00
    mismatch at cycle 2165: STATUS.update_pending clear in the transfer right after a write of 20
    BENCH FAIL: 2 mismatches in test review

The crossing check on release 1.0's layout, with the ``rst_n`` reset entry
limited to the flops that ``rst_n`` should clear (``u_core_reset``'s two and
``u_hclk_core_reset.stage1``), found the second flop of the ``hclk``
synchronizer, whose clear feeds the AHB-Lite state machine without a clock
edge::

    FAIL  crossings    5 of 6 items passed, 64 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_hclk_core_reset.stage2 (hclk)

With the entry as released (no list of flops) the same check passes, which is
how the fault passed sign-off until now.

First mend and its review
-------------------------

The first patch (commit d02a119) made ``update_pending`` also hold while
``start_write`` is high, and let the ``hclk`` synchronizer's second flop take
the reset from its first at an ``hclk`` edge. Both layouts passed the bench,
crossings, equivalence and frozen checks. A fresh review of the mend (design
review, AHB-Lite mend review) then found N1: with the AHB-Lite side taking
the reset one edge later, a split of ``core_state`` at the first ``clk``
edge of the reset reloads ``read_data`` from the cleared map, and the read
ends OKAY with 0. Before the mend the same case ended with ERROR. The second
patch (commit 183e864) loads ``read_data`` only while ``core_rst_n`` is high.
The whole sign-off of release 2.1 with the first patch was stopped after 10
minutes, with every check up to ``power`` passing, since its layout was then
out of date.

The core reset bench forces N1's split. On release 3.1's RTL without the
qualifier (``make ahbfix-reset-bad``)::

    RESET c: FAIL, 2 failures, first: DIAG_MAP0 read, rst_n 19.5 ps before clk edge 6 after the acknowledge: read ended OKAY with 0x00000000, the register held 0xd1a031e1

With it, on releases 3.1 and 2.1 (``make ahbfix-reset``, ``-grade``)::

    RESET b: pass, read over 7 hclk cycles: 96 ERROR, 72 OKAY with the held value; CTRL behind DIAG_MAP1 over 13 hclk cycles: 240 ERROR, 72 OKAY; MID_MAP2 behind CTRL over 13 hclk cycles: 240 ERROR, 72 OKAY
    RESET c: pass, 10 clk edges after the acknowledge: 5 ERROR, 5 OKAY with the held value
    RESET PASS

Release 3.0's RTL (``make ahbfix-reset-unmended``) fails case e (8 of 8
``STATUS`` reads clear) and passes a to d, since a simulation cannot show
its split.

Release 2.1: second metal-only edit
-----------------------------------

``eco/ahbfix/eco.tcl`` runs on the saturation edit's database. From its log
on the layout of commit 183e864::

    eco: start net2165, write term _016044_, from _077157_
    eco: STATUS product on _047990_ pins B1 B2 B3
    eco: read data load on _048097_, state decode _014773_ on B
    eco: core_rst_n on _014582_
    eco: update_pending on spare_1_AO22x1_10 (group 1), 6.1 um from _047990_
    eco: load_out_of_reset on spare_0_AO22x1_10 (group 0), 24.2 um from _048097_
    eco: u_hclk_core_reset.stage2/RESETN moved from net5626 to net5210
    eco: round 1, 2 nets on a held layer: _014773_ ahbfix_load_out_of_reset
    eco: round 3, 1 nets on a held layer: _014773_
    eco: 2 spares used, 12 nets routed again

The state decode took M7 on its first three routes, 24 um across to the
nearest free ``AO22x1``, and cleared it in the fourth. The held-layer rounds
of the saturation edit moved into ``eco/held_layers.tcl`` for both edits;
the saturation edit's DEF came out byte for byte as before.

The whole sign-off with ``--record`` ended SIGNOFF PASS, 31 passed, in
25 min 34 s::

    PASS  bench        12 of 12 items passed, 157 s
    PASS  frozen       7 of 7 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  crossings    6 of 6 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 540 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       24 of 24 items passed, 713 s
    SIGNOFF PASS projector_1200_clipsat: 31 passed; not applicable: antenna, levels, record

The planted faults of the mend were caught by their checks::

    load_left_in_reset | caught by equiv:registers: 32 of 12540 registers' next states differ from the synthesised netlist
    status_gate_left_out | caught by equiv:registers: 1 of 12540 registers' next states differ from the synthesised netlist: u_ahb_regs.hrdata_q[1]
    reset_clear_left_on | caught by crossings:unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_hclk_core_reset.stage2 (hclk)
    pending_at_request | caught by bench:run/test=review: BENCH FAIL: 2 mismatches in test review

Release 2.1's own checks on the edited layout all passed and every bad case
failed on its line. ``make clipsat-masks`` found the same 11 masks changed
as before (M1 to M6, V1 to V5), with V6, M7 and the base layers as
released.

Release 3.1: new layout
-----------------------

Release 3.1 was laid out again from its sources with the patch, with its own
flow and settings. The rounds stage met both checks in round 1 (flow setup
+16.8 ps at SS, hold +16.1 ps at FF). The whole sign-off with ``--record``
ended SIGNOFF PASS, 31 passed, 34 of 34 planted faults caught, in 22 min
38 s. The RTL fault that puts the clear back was rebuilt to placement and
caught by the crossing check, as on release 1.0.

Figures
-------

===============================  ============  ============  ============  ============
figure                           2.1 before    2.1 mended    3.1 before    3.1 mended
===============================  ============  ============  ============  ============
setup at SS                      +40.2 ps      +40.1 ps      +31.8 ps      +26.6 ps
hold at FF                       +15.0 ps      +15.0 ps      +12.5 ps      +13.2 ps
hold at TT                       +28.1 ps      +28.1 ps      +23.8 ps      +25.9 ps
hold at SS                       +39.2 ps      +39.2 ps      +42.3 ps      +37.8 ps
power at TT                      165.1 mW      165.1 mW      109.2 mW      110.0 mW
static drop VDD, VSS             2.36, 2.35%   2.36, 2.35%   2.03, 2.06%   1.96, 1.97%
largest clock slew at TT         not recorded  31.8 ps       38.1 ps       58.5 ps
routed insertion, skew at SS     309.8, 23.8   309.8, 23.8   318.2, 54.2   298.3, 32.1
SLVT                             6.6%          6.6%          6.0%          8.7%
cells synthesized (reference)    43,021        43,801        39,241        39,407
nets routed again by the edits   27            38            none          none
global route overflow            as 2.0        as 2.0        3,482 + 313   3,475 + 222
===============================  ============  ============  ============  ============

"Before" is the released layout of each (records Release 2.1 and Low-power
slice closure). The release 3.1 overflow is the column of correction bank 1,
image bank 2 and correction bank 5, then elsewhere. The reference netlist of
release 2.1, which only the equivalence check reads, grew by 780 cells when
synthesized from the mended sources; its layout has no new cell.

Sign-off of the unmended releases
---------------------------------

The pending list names, for ``projector``, ``projector_clips``,
``projector_1200`` and ``projector_compact``, six items: the ``review`` run,
the coverage, mutant and netlist-simulation checks, and the fault check's
``map_write_no_wait`` and ``request_cleared_by_bus_reset``. The copy of the
list on commit b6dd454 passes ``signoff lock``.

``make PNR_THREADS=8 signoff`` on commit b6dd454, in the working folder with
the build of the last session and nothing else running, exited with 0. The
six layouts were rebuilt in 274 s, and the parts took 168 min 10 s in all.
Each part in the table is the feed-point check, the whole sign-off and the
project's own checks with their bad cases. Every own check and bad case
passed, and every part exited with 0.

==========================  =======  ============  ==========================  ========  =======
configuration               release  verdict       open                        faults    part
==========================  =======  ============  ==========================  ========  =======
``projector``               1.0      SIGNOFF OPEN  bench 10/11, coverage 1/2,  13 of 15  1,034 s
                                                   mutants 0/1, gatesim 12/14
``projector_clips``         1.1      SIGNOFF OPEN  bench 11/12, coverage 1/2,  15 of 17  1,234 s
                                                   mutants 0/1, gatesim 14/16
``projector_1200``          2.0      SIGNOFF OPEN  bench 11/12, coverage 1/2,  19 of 21  1,868 s
                                                   mutants 0/1, gatesim 14/16
``projector_1200_clipsat``  2.1      SIGNOFF PASS  nothing                     24 of 24  1,970 s
``projector_compact``       3.0      SIGNOFF OPEN  bench 11/12, coverage 1/2,  24 of 26  1,782 s
                                                   mutants 0/1, gatesim 14/16
``projector_compact_lp``    3.1      SIGNOFF PASS  nothing                     34 of 34  1,928 s
==========================  =======  ============  ==========================  ========  =======

On every unmended level the open items are the ``review`` run, coverage and
mutants (not measured, since the ``review`` run fails), the netlist
simulation's two ``review`` items (synthesized and final netlist), and the
fault check's two items, each open under its pending row:
``map_write_no_wait``, because no item of the ``review`` run went from pass
to fail (the ``workload`` run failed on it, 156 mismatches at each level),
and ``request_cleared_by_bus_reset``, because the ``review`` run fails
without the fault. Every other item of these checks passed, every other
check passed (26 at release 1.0, 27 at the three others), and the record
check of each level passed (18 of 18), so the figures equal the recorded
ones. These four levels are not signed off.

Releases 2.1 and 3.1 ended with SIGNOFF PASS, 32 passed, with their
recorded figures (setup +40.1 and +26.6 ps, hold +15.0 and +13.2 ps, 165.1
and 110.0 mW).

The verdict lines of that run, and release 1.0's fault-check lines cut at
the reason::

    SIGNOFF OPEN projector (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: frozen, antenna, levels
    SIGNOFF OPEN projector_clips (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: antenna, levels
    SIGNOFF OPEN projector_1200 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: antenna, levels
    SIGNOFF PASS projector_1200_clipsat: 32 passed; not applicable: antenna, levels
    SIGNOFF OPEN projector_compact (not signed off): 27 passed; open: bench, coverage, mutants, gatesim, faults; not applicable: antenna, levels
    SIGNOFF PASS projector_compact_lp: 32 passed; not applicable: antenna, levels

    OPEN  faults       13 of 15 items passed, 170 s
            fail request_cleared_by_bus_reset: bench:run/test=review fails without the fault too, so it can catch nothing [...]
            fail map_write_no_wait: no item of bench:run/test=review went from pass to fail (fail run/test=workload: BENCH FAIL: 156 mismatches in test workload [...]

The whole sign-off on commit 227e7af, made the same way before the pending
list named the two faults, ended with SIGNOFF FAIL on the fault check alone
at each unmended level, with the same open items and the same two faults,
and ``make signoff`` exited with a failure after 153 min 6 s.

Not run: ``--release`` on any unmended level, and a clean clone for the
run on commit b6dd454.

Not checked or left open
------------------------

* The largest clock slew of release 3.1 rose to 58.5 ps at TT, on a leaf of
  the scatter-add registers, against sign-off's 60 ps. The cause was not
  looked into.
* Release 3.1's setup fell by 5.2 ps with the new layout; the paths were not
  compared with the earlier layout's.
* The assertion is synchronized by one flop (specification, AHB-Lite mend),
  and no simulation shows a split capture on the AHB-Lite side.
* The core reset bench runs RTL only, with ``ahb_hresetn`` and ``scan_mode``
  held inactive.
