Release 1.1 ECO: clipped-write counter
======================================

The ``CLIPS`` register was added to release 1.0's routed database by
``eco/clips/eco.tcl`` (``make clips-final``, at commit 9b0b5d4, 8 threads, about
two minutes), and the ECO'd layout was signed off as ``projector_clips``. The
figures below come from the ECO's log, from the whole sign-off of that layout
(``signoff run signoff/projector_clips.toml --record`` on commit 41d886c,
SIGNOFF PASS, 31 passed, in 13 min 18 s) and from the project's own checks on
it (``make clips-checks clips-checks-bad``, every check passed and every bad
case failed on its line). Release 1.0's figures are those of
whole sign-off run 5.

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - taps (found by query)
   * - ``s8_clip`` flags
     - 16 scan flops
     - each slot's carry, shared by 12 to 24 of its 32 sum inputs
   * - write qualifier
     - 5 AND4, 1 inverter, 1 OR2
     - the output of the inverter behind the OR2 of ``valid[8]`` and
       ``back[8]``
   * - ``clips`` counter
     - 32 scan flops, 102 gates
     - the nearest active-high net of the core reset's buffer tree
   * - read select
     - 68 gates
     - ``read_data`` data inputs, QN of ``taken_word``, ``core_state``,
       ``taken_write``
   * - bus decode
     - 16 gates
     - the AHB-Lite port buffers' outputs, ``bus_state``, ``hreadyout_q``,
       ``hresp_q`` data inputs, the core reset on ``hclk``
   * - repair
     - 2 buffers
     -

The script changed the connections of 409 nets, and sign-off counted 478 nets
routed anew. The flags hang on leaves of the scatter-add gate clones (enable
traced to one NAND2), and the counter on ungated ``clk`` leaves in the
south-west logic area beside ``u_ahb_regs``. The new flops joined chains 2
(17), 3 (15), 6, 7, 10 (4 each), 11 (3) and 9 (1), each ahead of a flop on its
own clock leaf. ``eco/clips/picture.py`` draws the new cells by group
(``make clips-picture``). The copy below was made by it from the ECO'd
layout and reduced by ``flow/shrink_picture.py``.

.. image:: eco_cells.png
   :width: 640

Frozen check
------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   cells_added 243, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 478

The goals are at most 522 cells added and none moved.

Trials before the first sign-off
--------------------------------

Trials of the script on a copy of the layout were timed in the flow and
signed off in subsets, and four faults were found and fixed before the run
above.

* The write-stage update was first tapped at the QN outputs of ``valid[8]``
  and ``back[8]``. The new load and wire cost the row counter's path 21 ps
  (flow estimate -6.1 ps against +14.9 ps). The tap moved behind the inverter
  that follows their OR2, off that path, and the flow's worst slack went back
  to +14.9 ps.
* A new flop stitched ahead of its nearest chain flop took that flop's scan
  input net, which release 1.0 had not repaired for the new flop's clock, and
  hold missed by up to 26 ps at FF. Each flop now goes ahead of a chain flop on
  its own clock leaf.
* The repairs shifted two release 1.0 cells by one site to make room, which
  the frozen placement item failed (``_43887_`` from x 36.936 to 36.99 um).
  Every release 1.0 cell now stays locked until the route is done.
* Gate enables were matched through buffers only, so the flags of slots 8 to
  15 found no leaf of their own gate nearby and hung on one 80 um away. The
  clock check failed on slew (118 ps at TT, limit 60 ps). Enables are now
  traced through inverter pairs and the leaf is taken by its nearest clock pin.

Worst new paths
---------------

From the ECO's log after extraction, flow corners (slow with SS, fast with
FF):

.. code-block:: text

   s8_clip[14] -> clips[31]          setup  +35.7 ps  (flag, AND4, AND4, OR2, 7 x OR2, OR4, XNOR, NOR2)
   scan_en -> s8_clip[5]/SE          setup  +72.1 ps
   ahb_haddr[4] -> hreadyout_q       setup  +631.8 ps (hclk)
   s10_sum[390] -> s8_clip[12]/SI    hold   +23.0 ps
   ahb_hwrite -> bus_state[0]        hold   +20.9 ps

The worst paths of the block stay on release 1.0 logic.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 5)
     - release 1.1 ECO
   * - setup, func, SS
     - +28.4 ps
     - +28.4 ps
   * - hold, FF / TT / SS
     - +15.3 / +26.8 / +42.7 ps
     - +14.7 / +25.0 / +39.7 ps
   * - static IR drop, VDD
     - 2.17% (15.18 mV)
     - 2.17% (15.18 mV)
   * - clock latency and skew (sign-off)
     - 268 ps, 24.2 ps
     - 268 ps, 25.2 ps
   * - clock slew, port skew (sign-off)
     - 43.8 ps, 12.6 ps
     - 43.8 ps, 12.7 ps
   * - ``clk`` insertion and skew at SS, routed (clock-tree check)
     - 301.1 ps, 28.0 ps
     - 301.5 ps, 28.4 ps
   * - power at TT
     - 141.6 mW
     - 141.5 mW
   * - placed cells, registers
     - 48,666, 10,720
     - 48,909, 10,768
   * - cell area without macros
     - 8,035 um2
     - 8,075 um2
   * - wire length
     - 447,095 um
     - 448,821 um
   * - SLVT share
     - 6.7%
     - 6.7%

The worst hold path at FF is a release 1.0 scan path,
``u_tile_port.low_word[22]`` to ``u_scatter_add.s7_read[72]/SI``, whose leaf
took one flag.

Equivalence
-----------

Sign-off's equiv check proved the ECO'd netlist equal to synthesis of the
patched RTL (6 of 6 items), and its rtl check compared it with the patched RTL
(7 of 7, 704 of 34,063 points on random runs, as for release 1.0). The
equivalence checker of the tools table gave no answer on the ECO'd netlist
(exit 2 after 14 minutes, registers not paired): it pairs registers through
synthesis' own records, which a netlist edited after layout does not have.

Not checked here
----------------

DRC ran on 48 of 238 windows, as for release 1.0. The whole sign-off also
ran the patched bench (12 runs), coverage (99.4% lines, 99.3% branches),
mutants (30 of 30, and 18 of 20 control with survivors 104 and 109 as in
release 1.0), gate-level simulation and the 17 planted faults, all passing.
