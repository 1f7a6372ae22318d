Integration notes
=================

The ``projector`` block is a flat hard block of 166.32 x 133.92 um on ASAP7,
with metal layers M1 to M7 only. It runs ``clk`` at 952 ps and ``hclk`` at
2857 ps and is signed off as a single level. Figures below come from whole
sign-off run 5 on commit 9708b57 (record Whole sign-off run 5) unless a row
names another source. Rows read from ``build/`` name the command that wrote
them, and all of them come from the layout of run 5, whose DEF is the one that
sign-off read. That layout was made with commit 598a203, in which hold repair
keeps 20 ps of setup slack. The tables are to be updated whenever the layout
is rerun.

Hand-off views
--------------

``make views`` writes the views from the routed database. The LEF, the
Liberty views and the SDC of each mode are committed in ``views/``, together
with checks that compare the Liberty models with flat timing of the netlist
and SPEF, and a check of the LEF. The GDS, the routed netlist and the SPEF stay
in ``build/views/`` and are not committed.

=======  ==========================================================  ================
view     file                                                        kept in
=======  ==========================================================  ================
LEF      ``projector.lef``                                           ``views/``
Liberty  ``projector_ss.lib``, ``projector_tt.lib``,                 ``views/``
         ``projector_ff.lib``
SDC      ``projector_func.sdc``, ``projector_shift.sdc``             ``views/``
GDS      ``projector.gds``                                           ``build/views/``
netlist  ``projector.v``, routed, scan stitched                      ``build/views/``
SPEF     ``projector.spef``                                          ``build/views/``
=======  ==========================================================  ================

Each Liberty view is written in a session of its own, because with several
corners loaded the fast view takes the slow clock-to-output and hides hold
misses in the chip. The Liberty views put no driving cell on ``clk`` and
``hclk``, since the chip's own clock buffer drives them. Every other input is
driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF. The SDC
views keep the constraints as written, with ``BUFx2_ASAP7_75t_R`` on the clock
ports too.

Each SDC view is the mode's constraint file with the common constraints
written in, so it lists the clocks, the case analysis of the mode, the
derates, the exceptions with their reasons and the port budgets by interface.
The budgets count from the mean clock arrival at the block's registers. In the
view that reference is the clock pin of one register, the one nearest the mean
arrival at SS and FF on the routed layout, so the view reads without the
sign-off tools. Sign-off picks its register at each corner, which can move a
port's slack by a few tenths of a picosecond.

The first line of each kept view is written by ``make views`` and names the
last commit that changed the sources of the layout and views (RTL,
constraints, synthesis script, stack reduction and layout scripts), not the
commit checked out, so a later commit that leaves those sources alone leaves
the views unchanged. With uncommitted changes in them the line says so, and a
shallow clone, which lacks the history, names no commit. The line stands in
place of the layout tool's own stamp. After a new layout, ``make views`` is run
and ``views/`` is updated in a commit of its own. Sign-off's ``rebuilt`` check
compares the LEF and SDC views as text, header included, and the Liberty views
by their figures (within 1%), ignoring comments.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views-timing`` times every port at SS, TT and FF twice, one corner
a session: flat on the routed netlist and SPEF, and through that corner's
Liberty view in a wrapper. Both read the functional constraints with the same
driver and load, no driving cell on the clocks, propagated clocks, the same
derates, port delays of 0 and no uncertainty, so each port's slack gives its
setup and hold requirement or its clock-to-output directly. The check fails on
a check that one side has and the other lacks, on a view that is more than
2 ps optimistic, or on one that is pessimistic by more than 1% of the port
clock's period (9.5 ps on ``clk``, 28.6 ps on ``hclk``).

Both sides share libraries, parasitics, driver and derates, so what is left is
the view's own error: tables rounded to 0.01 ps, interpolation between their
slew points, and the driver's delay into a lumped pin capacitance rather than
the routed port net, where the whole driver delay is about 3 ps. Optimism hides
a miss at the chip, so it is held to 2 ps, a quarter of the 8 ps hold
uncertainty. Pessimism hides no miss and only costs the chip time on the port
path.

``rst_n`` has no port delay, only a bound that ignores clock latency, which no
Liberty check arc can carry, so it is not compared. ``ahb_htrans[0]`` is not
read and has no arc on either side. The views of commit f1d4f9c2c0e6, written
from run 5's layout, gave these worst differences (model less flat, in the
pessimistic and the optimistic direction, in ps), and the check gave the same
again after run 5:

========  ===========  ===========  ===========
group     SS           TT           FF
========  ===========  ===========  ===========
row_*     0.2 / 0.1    0.2 / 0.0    0.1 / 0.1
ratio_*   0.5 / 0.3    0.7 / 0.2    0.2 / 0.2
sum_*     6.0 / 0.1    3.8 / 0.0    2.9 / 0.0
tile_*    2.4 / 0.2    4.0 / 0.1    2.6 / 0.1
ahb_*     15.7 / 0.0   10.8 / 0.0   7.8 / 0.0
scan      0.7 / 0.3    0.4 / 0.1    0.4 / 0.1
========  ===========  ===========  ===========

The AHB-Lite inputs are about 6 ps pessimistic in both setup and hold at SS,
and up to 15.7 ps in hold on ``ahb_hwdata``. The cause was not found. The
single setup arc of ``sum_ready`` is 6 ps pessimistic. Clock-to-output at FF is
about 55% of SS, as expected of views written one corner a session. The clock
tree delays of ``clk`` and ``hclk`` in the views are not compared.

``make check-views-lef`` reads the built LEF, ``build/views/projector.lef``, with
the seven-layer technology LEF and the cell and bank LEFs. It checks the
edge, layer and count of each pin group of the pin table, ``clk`` and
``rst_n`` in the west quarter of the south edge, ``VDD`` and ``VSS`` on M7 only,
obstructions on M1 to M7, no layer above M7 and a size equal to the die.

Each check has a bad case that must fail: ``check-views-timing-bad`` drops the
hold arc of ``row_valid`` and loosens the setup arc of ``ratio_valid`` by 25 ps
at SS, and ``check-views-lef-bad`` moves ``row_valid`` to the east edge.

Pins and port budgets
---------------------

The block is placed unrotated (R0), so that each pin group faces its
interface. Positions are pin centres in the block's coordinates, from the LEF
view (``build/views/projector.lef``, written by ``make views``).

=================================  ======  =====  ====  ===================  ==================  =============
ports                              edge    layer  pins  position (um)        budget              clock
=================================  ======  =====  ====  ===================  ==================  =============
``row_*``                          west    M4     66    y 58.3 to 74.4       430 ps              ``clk``
``ratio_*``, ``sum_*``             east    M4     196   y 58.3 to 75.6       380 ps              ``clk``
``tile_*``                         north   M5     271   x 51.0 to 108.8      475 ps              ``clk``
``ahb_*``                          south   M5     83    x 51.0 to 61.8       1.4 ns              ``hclk``
``scan_in*``, ``scan_out*``        south   M5     32    x 51.0 to 115.3      3.0 ns in shift,    chain's clock
                                                                             475 ps in func
``scan_en``, ``scan_mode``         south   M5     2     x 54.5, 60.9         static in a mode    none
``hclk``                           south   M5     1     x 57.7               clock pin
``clk``                            south   M5     1     x 16.1               clock pin
``rst_n``                          south   M5     1     x 20.7               asynchronous        none
=================================  ======  =====  ====  ===================  ==================  =============

A budget is the share of the period that the chip's side of a path may take
(``-max`` of the input or output delay). It counts from the mean clock arrival
at the block's port registers, not from the clock pin, and the minimum delay is
0 ps from the same point. Data inputs are registered at the edge and outputs
come from flops, so only the port buffer stands between a pin and its
register. The mean arrivals below assume ``BUFx2_ASAP7_75t_R`` on the clock
pin. A stronger or weaker clock driver in the chip shifts them by the
difference in its delay, and a weaker data driver or a load above 4 fF needs
the block's port timing rerun.

============================  ========  ========  ========  ====================
clock (port registers)        SS        TT        FF        skew at SS
============================  ========  ========  ========  ====================
``clk`` (945)                 268.4 ps  205.9 ps  170.4 ps  12.6 ps
``hclk`` (83)                 72.9 ps   53.1 ps   42.3 ps   0.7 ps
============================  ========  ========  ========  ====================

These are the port-skew items of sign-off's clock check in run 5
(``build/signoff/projector/report.json``).

Clock
-----

``clk`` enters on the south edge 16.1 um from the south-west corner, the only
point that the chip's clock spine passes, and clocks the core and all twelve
SRAMs. ``hclk`` enters on the south edge at 57.7 um. Nothing in the block
divides or forwards either clock. The two are asynchronous, and their only
crossing is the register handshake through two-flop synchronizers, so the
chip constrains them as asynchronous clock groups.

The chip balances its own sinks against the block's insertion delay, not
against zero. The specification holds the block to an insertion of at most
350 ps and a skew of at most 80 ps at SS, port driver included. Its clock
budget gives that driver 31 ps at SS, which the Liberty views leave out.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 27

   * - figure
     - SS
     - TT
     - FF
     - source
   * - ``clk`` latest arrival, with driver
     - 301.1 ps
     - 231.5 ps
     - 192.1 ps
     - ``make check-clock-tree-routed`` on run 5's layout and parasitics
   * - ``clk`` skew, spread of late arrivals
     - 28.0 ps
     - 22.1 ps
     - 19.6 ps
     - ``make check-clock-tree-routed`` on run 5's layout and parasitics
   * - ``clk`` latency (mean arrival), with driver
     - 268 ps
     -
     -
     - sign-off run 5
   * - ``clk`` skew
     - 24.2 ps
     -
     -
     - sign-off run 5
   * - ``clk`` clock-tree path in the Liberty view, min to max, no driver
     - 232.8 to 270.7 ps
     - 177.7 to 206.8 ps
     - 145.5 to 170.8 ps
     - ``build/views/projector_*.lib``
   * - ``hclk`` clock-tree path in the Liberty view, min to max, no driver
     - 54.5 to 59.0 ps
     - 42.6 to 46.5 ps
     - 35.5 to 39.0 ps
     - ``build/views/projector_*.lib``

The Liberty rows are the rising-edge ``min_clock_tree_path`` and
``max_clock_tree_path`` tables of each view at 20 ps of input slew, written by
``make views`` from the routed database of run 5's layout with its SPEF.

Resets
------

Each reset may be asserted alone, in mid-traffic, while the other domain runs.
The core's readies are low from the first rising edge of ``clk`` after
``rst_n`` falls, so no port accepts a transfer after that edge until the
release.
The interface description (Resets) lists what each reset clears and keeps.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``rst_n`` (core)
     - ``ahb_hresetn`` (AHB-Lite)
   * - assertion
     - asynchronous, low for at least four ``hclk`` periods, and at power-up.
       The AHB-Lite side takes it at an ``hclk`` edge, and
       ``STATUS.core_in_reset`` rises no later than the second one.
     - synchronous to ``hclk``, timed as an AHB-Lite input (1.4 ns)
   * - release
     - through a reset synchronizer on each clock. The readies rise no later
       than the fourth ``clk`` edge after ``rst_n`` rises, and
       ``STATUS.core_in_reset`` falls no later than the third ``hclk`` edge.
     - a transfer in the first ``hclk`` cycle after release is taken
   * - timing in the chip
     - none against ``clk`` or ``hclk``. The block bounds the path to its
       synchronizers to 952 ps and checks no hold on it.
     - as for the other ``ahb_*`` inputs
   * - host, afterwards
     - read ``STATUS`` until ``core_in_reset`` is 0, then write the alias maps
       and ``CTRL``, reload the image, write or drain every correction beat,
       and wait for ``update_pending`` to read 0
     - repeat any access that had not completed. Core registers and the
       banks are kept, and a register write that was already taken is still
       applied.

Scan
----

The block is fully scanned with 16 chains. ASAP7 scan flops have only an
inverted output, so a chain of odd length inverts the pattern. The four flops
of the two reset synchronizers (``u_core_reset`` and ``u_hclk_core_reset``)
are left out of the chains. Three have an asynchronous reset and no scan twin.
The second flop of ``u_hclk_core_reset`` is clocked only, but stays out too,
so that the chains are those of the earlier releases.

======  =============  ===========  =================  ===========================================
mode    ``scan_mode``  ``scan_en``  clocks             scan ports
======  =============  ===========  =================  ===========================================
func    0              0            952 and 2857 ps    resting, 475 ps budget on the chain's clock
shift   1              1            10 ns on both      3.0 ns budget on the chain's clock
======  =============  ===========  =================  ===========================================

* ``scan_en`` selects shift and opens every clock gate through its test
  enable.
* ``scan_mode`` bypasses both reset synchronizers, so ``rst_n`` reaches the
  core's registers directly. The shift simulation holds ``rst_n`` and
  ``ahb_hresetn`` high.
* No chain mixes clocks, so the phase between ``clk`` and ``hclk`` in shift is
  free.
* Only ``func`` and ``shift`` are signed off. Capture (``scan_en`` low with
  ``scan_mode`` high) is not a signed-off mode, and the project has no test
  patterns beyond the shift simulation.

========  ========  ==========  ==========
chain     clock     length      output
========  ========  ==========  ==========
0 to 3    ``clk``   709         inverted
4         ``clk``   710         true
5 to 13   ``clk``   709         inverted
14        ``clk``   704         true
15        ``hclk``  85          inverted
========  ========  ==========  ==========

The lengths come from ``build/pnr/scan_chains.txt``, which the flow's chain
stitching writes after global placement (``make place``, run 5's layout). The
scan shift simulation on the routed netlist of run 5's layout
(``make check-scan-shift``) passed on every chain with these lengths and
polarities.

Power
-----

The block's VDD and VSS pins are its vertical M7 straps, 0.544 um wide at a
2.7 um pitch for each pair. The chip feeds them at points. The drop was judged
with 20 feed points a rail, on a 40 um grid centred on the die and each moved
onto the nearest strap of its net. They are listed as ``power.sources`` in the
sign-off configuration, written by ``scripts/power_sources.py`` from the
floorplan DEF.

====  ==============================================  ================================
rail  x of the columns (um)                           y of the rows (um)
====  ==============================================  ================================
VDD   3.635, 44.135, 81.935, 122.435, 162.935         6.96, 46.96, 86.96, 126.96
VSS   2.835, 43.335, 83.835, 124.335, 162.135         6.96, 46.96, 86.96, 126.96
====  ==============================================  ================================

=========================  ===================================================
figure                     run 5
=========================  ===================================================
power at TT, workload      141.6 mW, about 200 mA a rail at 0.7 V
of which the twelve banks  122.7 mW (58.7 mW Liberty, 64 mW added estimates)
static drop, VDD           2.17% (15.2 mV), worst near x 13.3, y 129.9 um
static drop, VSS           2.09% (14.6 mV), worst near x 13.3, y 130.1 um
=========================  ===================================================

The worst points lie near the north-west corner and come from sign-off's
report of run 5 (``build/signoff/projector/report.json``). The bank power rests on typical-only views and the added
estimates, so the drop is an estimate too.

The block's limit is 3% of the supply on each rail, counted from its feed
points. The chip's drop up to those points adds to it, so the chip's share of
its own limit must leave the block's 3% free, or the block's limit has to be
lowered. With the chip's bump positions, replace ``sources.VDD`` and
``sources.VSS`` in the ``[power]`` table of ``signoff/projector.toml`` with
points on the M7 straps under the bumps (layer, x, y in the block's
coordinates) and judge the drop again with::

    signoff run signoff/projector.toml --only power,ir

Routing over the block
----------------------

The chip must not route over the block on M5 to M7. The grid takes 14.3% of
the M5 tracks and 47.2% and 47.4% of M6 and M7 (``make grid-tracks`` on
run 5's layout). The block's own signals add 86.3 mm of wire on M5, 58.2 mm
on M6 and 29.4 mm on M7 (sign-off's report of run 5). The LEF view obstructs
M1 to M7 over the whole outline. The chip's stack also ends at M7, so chip
nets go around the block. The GDS holds no shape on M8, M9, V7 or V8
(``make check-gds-layers`` on run 5's layout).

SRAM views
----------

Both macros, ``fakeram7_128x64`` and ``fakeregfile_128x64``, come with a
typical timing view only. The constraints give their cells a derate of 0.90
early and 1.10 late at every corner, twice the 5% on other cells and nets. The
sign-off configuration adds 4 mW to each image bank and 6 mW to each correction
bank on top of their Liberty power. Timing to and from the macros, power and
IR drop are therefore estimates. No port path passes through a macro, because
every port is registered at the edge.

Hold in flat timing
-------------------

The block is repaired with a 20 ps hold margin at FF, and the repair keeps
20 ps of setup slack. Sign-off run 5 then measured a worst hold slack of
15.3 ps at FF, and its report gives 26.8 ps at TT and 42.7 ps at SS, with a
worst setup slack of 28.4 ps at SS. The worst path at FF runs between two
flops of one scan chain inside ``u_scatter_add``, from ``s7_add[407]`` to the
scan input of ``s7_add[405]``. When a block is timed flat at the top, hold
inside it has been seen 4 to 6 ps worse than alone. Flat timing of the chip
may therefore take up to 15.3 ps of the block's hold at FF before a path
fails, and a loss of 4 to 6 ps leaves about 10 ps. A larger loss must be
repaired in the block. The chip can time hold at FF flat, with the netlist and
SPEF, or with the FF Liberty view, which the view checks compare with flat
timing.

Release 1.1
-----------

Release 1.1 adds the read-only ``CLIPS`` register at 0x14 (interface
description, Registers) as an ECO on release 1.0's routed layout. Pins, pin
order, outline, supply pins, feed points and every release 1.0 cell stay where
they were, so a chip floorplan made for release 1.0 takes release 1.1
unchanged. Its views are kept in ``views/clips/`` beside release 1.0's and
built by ``make clips-views`` into ``build/eco/clips/views/``. The figures
below come from the sign-off of ``projector_clips`` and the project's checks on
the ECO'd layout (record Release 1.1 ECO).

=====================================  ==================  ==================
figure                                 release 1.0         release 1.1
=====================================  ==================  ==================
worst setup, func, SS                  +28.4 ps            +28.4 ps
worst hold, FF / TT / SS               +15.3 / +26.8 /     +14.7 / +25.0 /
                                       +42.7 ps            +39.7 ps
``clk`` latency and skew (sign-off)    268 ps, 24.2 ps     268 ps, 25.2 ps
``clk`` latest arrival and skew at SS  301.1 ps, 28.0 ps   301.5 ps, 28.4 ps
static drop, VDD                       2.17%               2.17%
power at TT                            141.6 mW            141.5 mW
=====================================  ==================  ==================

The new flops joined seven ``clk`` chains, so the chain lengths and the
polarity of four chains (2, 3, 9 and 11) differ from release 1.0:

========  ========  ==========  ==========
chain     clock     length      output
========  ========  ==========  ==========
0, 1      ``clk``   709         inverted
2         ``clk``   726         true
3         ``clk``   724         true
4         ``clk``   710         true
5         ``clk``   709         inverted
6, 7      ``clk``   713         inverted
8         ``clk``   709         inverted
9         ``clk``   710         true
10        ``clk``   713         inverted
11        ``clk``   712         true
12, 13    ``clk``   709         inverted
14        ``clk``   704         true
15        ``hclk``  85          inverted
========  ========  ==========  ==========

The lengths come from ``build/eco/clips/pnr/scan_chains.txt``, which the ECO
script writes by tracing each chain of the ECO'd layout, and the scan shift
simulation of that layout passed on every chain with these lengths and
polarities. Hold at FF is 0.6 ps less than in release 1.0, so the margin for
flat timing in Hold in flat timing shrinks by as much.

Release 2.0: the 1.2 GHz grade
------------------------------

The grade runs ``clk`` at 833 ps and drops into release 1.0's place on the
chip: die, core, pins, pin order, supply pins (the M7 straps) and feed points
are release 1.0's, so a chip floorplan made for release 1.0 takes either grade.
Its cells and banks are placed anew. The views are kept in
``views/grade1200/`` and built by ``make grade-views`` into
``build/grade1200/views/``. The port budgets in picoseconds are release 1.0's,
so a chip that drives the grade must meet them at the shorter period.

Latency at the ports grows by one cycle in the forward pass (a one-entry row's
first sum beat comes 13 cycles after its header is taken, against 12, and each
further entry adds one cycle) and by two cycles in the back pass, whose
correction writes land at stage 11.
Nothing else at the ports changes, the tile port's cycle behaviour included.
The host's drain step reads ``ROWS`` as in release 1.0, which counts a back
row at its last write.

Spare cells
~~~~~~~~~~~

The grade holds 484 spare cells (1.03% of 46,871 cells before them) for
metal-only fixes, in 44 groups on a square grid of 18.04 um over the logic
areas, each group with its own tie cell (``make grade-picture`` draws them,
``runs/spares_1200.png``).

=====================  =========  ===================================
cell                   count      note
=====================  =========  ===================================
``SDFHx1``             44         scan flop, in the chains, D tied low
``NAND2x1``            88
``NOR2x1``             88
``INVx2``              88
``AOI22x1``            44
``OAI22x1``            44
``AO22x1``             44         with an inverter, stands in for MUX2
``BUFx4f``             44
``TIELOx1``            44         one a group, drives every input
=====================  =========  ===================================

All are RVT and named ``spare_<group>_<cell>_<index>``. The gates and the tie
nets are dont_touch. The spare flops are clocked by leaves of the ``clk`` tree
and stitched into the chains, so a fix that uses one takes its D input off the
tie and leaves the chain as it is. The grid thins out in the narrow logic
areas between the banks at the north and south edges.

Release 2.1 uses eleven of them, in groups 0 and 6 next to ``CLIPS``, for
its saturating count (specification, Release 2.1), so 473 remain: 84 NOR2,
85 NAND2, 87 INVx2, 43 AOI22, 42 OAI22, 44 AO22, 44 BUFx4f and the 44 flops.
Release 2.1's abstract and constraint views equal release 2.0's, and its
timing views differ only in figures.

The compact slice (release 3.0) holds 484 spare cells of the same kinds in 44
groups on a grid of 11.5 um, with the same ties, names, dont_touch and
chained flops. Release 2.1's edit changed eleven of thirteen metal and via
masks, because it destroyed and routed again whole nets (the write, the no
write and the QN nets, several of which ran on M5 and M6), not only their new
branches. A later metal-only edit of the compact slice keeps its masks down
this way:

* Spares are taken from the group nearest the logic to be changed, so that
  every new net stays short enough for M2 to M4.
* An existing net keeps its wires. Only the new branch is routed, from the
  spare to the nearest point of the old route, and a net whose old route
  must go is cut back to the branch point rather than drawn again whole.
* The nets that the edit does not touch stay fixed during its route, and the
  router's layers for the new wires stop at M4. A net that cannot close
  there is reported before any upper layer is opened for it.
* The masks that may change are listed before the edit and held in the
  sign-off configuration's frozen layers, and a layer-by-layer comparison of
  the GDS files against the released layout confirms them afterwards.

Scan
~~~~

=========  =========  ==========  ==========
chain      clock      length      output
=========  =========  ==========  ==========
0 to 4     ``clk``    830         true
5          ``clk``    831         inverted
6 to 14    ``clk``    830         true
15         ``hclk``   85          inverted
=========  =========  ==========  ==========

The lengths come from ``build/grade1200/pnr/scan_chains.txt``, and the scan
shift simulation of the grade's final netlist passed on every chain with them
(``make GRADE=1200 check-scan-shift``).
