Projector slice specification
=============================

The ``projector`` block is one slice of the PET reconstruction accelerator,
which carries sixteen of them. A slice holds one image tile and runs two passes
over compressed system-matrix rows. Each row describes one symmetry-unique line
of response. A forward pass sums the voxels of the tile along the sixteen
symmetric images of that line and returns sixteen line sums. A back pass takes sixteen
measured-over-estimated ratios for the row and adds each voxel's weighted share
into a correction accumulator. The host loads the tile and drains the
corrections through the tile port, and configures the block over AHB-Lite.

The block is built on ASAP7 with metal layers M1 to M7 only, for 1.05 GHz
(952 ps) at SS, 0.63 V, 100 C. It contains about 50,000 cells and twelve SRAM
macros. It is flat, and ``projector`` is both its top module and its only
sign-off level.

Data flow
---------

Rows arrive on the west edge and ratios on the east edge. The row decompressor
turns them into entries (voxel index and 8-bit weight), one a cycle. Sixteen
index-permutation units map each entry to the slot of each of its sixteen
replicas. In a forward pass the four image banks are read at the entry's word,
the read crossbar hands each replica's 16-bit image value to its multiply lane,
and the line-sum accumulator adds the sixteen products into the row's sums,
which leave on the east edge. In a back pass the crossbar hands the row's
ratios to the lanes instead, and the scatter-add unit adds the products into the
eight correction banks by read-modify-write. Both passes use one pipeline, and
rows of either pass may follow each other in any order.

Tile and symmetry folding
-------------------------

The tile is 14 x 14 voxels in plane by 7 axial slices, placed symmetrically
about the scanner axis. Voxel centres lie at x and y in {-6.5, ..., -0.5, 0.5,
..., 6.5} and z in {-3, ..., 3}, in voxel pitches, and slice z = 0 is the
mid-plane. Because the in-plane grid is even, no voxel lies on the axis. The
block uses three symmetries of the scanner:

=====  ==============================  ============================
name   meaning                         map
=====  ==============================  ============================
R      in-plane rotation by +90 deg    (x, y, z) to (-y, x, z)
F      in-plane reflection             (x, y, z) to (x, -y, z)
M      axial mirror                    (x, y, z) to (x, y, -z)
=====  ==============================  ============================

The base wedge is x > 0, 0 < y <= x, z >= 0. It holds 28 in-plane positions in
each of 4 slices, 112 base voxels in all. The base voxel at x = i + 0.5,
y = j + 0.5 (0 <= j <= i <= 6) in slice z has the word number
``word = 28*z + i*(i+1)/2 + j``, so the wedge is numbered by x and then by y.
Words 112 to 127 hold no voxel.

Slots
~~~~~

A tile has 2048 slots, named by an 11-bit voxel index
``{word[6:0], rot[1:0], refl, mirror}``. Slot ``(w, r, f, m)`` holds the voxel
M\ :sup:`m` R\ :sup:`r` F\ :sup:`f` applied to base voxel ``w``. The four low
bits are the slot number within a word, ``4*rot + 2*refl + mirror``.

* Image bank ``r`` holds rotation ``r`` of all base voxels. Within its 64-bit
  word, lane ``l = 2*refl + mirror`` holds the 16-bit image value at bits
  ``[16l+15:16l]``.
* Correction banks ``2r`` and ``2r+1`` hold the matching 32-bit accumulators,
  lanes 0 and 1 in the even bank and lanes 2 and 3 in the odd bank, lower lane
  in bits ``[31:0]``.

Replicas
~~~~~~~~

Replica ``g = {rg[1:0], fg, zg}`` is the symmetry
M\ :sup:`zg` R\ :sup:`rg` F\ :sup:`fg`, and replica 0 is the identity. It maps
slot ``(w, r, f, m)`` to ``(w, r', f^fg, m^zg)``, where ``r' = rg - r`` if
``fg`` is set and ``rg + r`` otherwise, both modulo 4. The word never changes,
so one read of word ``w`` in all four banks gives the values of all sixteen
replicas of an entry. The sixteen replicas of one entry always land on sixteen
different slots. For the back pass the inverse is needed: the replica that
takes an entry at ``(r, f, m)`` to slot ``(rt, ft, mt)`` has ``fg = f^ft``,
``zg = m^mt`` and ``rg = rt + r`` if ``fg`` is set, ``rt - r`` otherwise.

A line of response that is its own image under some symmetry has repeated
replicas. The row header carries a 16-bit replica mask, and a masked replica is
dropped. Its line sum is returned as zero and it adds nothing in a back pass.

Aliases
~~~~~~~

A base voxel on the in-plane diagonal or on the mid-plane appears in more than
one slot.

* Diagonal (``j = i``): F takes (a, a) to (a, -a) and R takes that back to
  (a, a). Slot ``(r, 0, m)`` and slot ``(r+1 mod 4, 1, m)`` are therefore one
  voxel. These are words ``28*z + i*(i+3)/2``, seven in each slice.
* Mid-plane (``z = 0``, words 0 to 27): slot ``(r, f, 0)`` and slot
  ``(r, f, 1)`` are one voxel.
* A word on both has four slots for each voxel (7 words).

As a check, the 112 words then hold 1372 distinct voxels, which is
14 x 14 x 7.

The host marks aliased words in two 128-bit maps (``DIAG_MAP`` and
``MID_MAP``). The block applies the alias rule to each word that a map marks
and does not check the geometry. The host loads equal image values into aliased
slots, so a forward pass needs nothing more. In a back pass the products that
land on any slot of one voxel are summed, and that sum is added into each slot
of the voxel, so aliased accumulators stay equal.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 42

   * - unit
     - module
     - instances
     - job
   * - row decompressor
     - ``row_decompressor``
     - ``u_decompressor``
     - row beats to one entry a cycle, five entry beats of read-ahead beside
       the entry that it offers (a header takes no room)
   * - pass control
     - ``pass_control``
     - ``u_pass_control``
     - issue, row framing, stalls, bank grant to the tile port, counters
   * - index permutation
     - ``index_permute``
     - ``g_permute[0..15].u_permute``
     - replica slot and lane select of each entry
   * - image banks
     - ``image_bank``
     - ``g_image_bank[0..3].u_image_bank``
     - wrapper of ``fakeram7_128x64`` (``u_sram``), single port
   * - correction banks
     - ``correction_bank``
     - ``g_correction_bank[0..7].u_correction_bank``
     - wrapper of ``fakeregfile_128x64`` (``u_regfile``), one read and one
       write port
   * - read crossbar
     - ``read_crossbar``
     - ``u_read_crossbar``
     - 16 values of 16 bits to the 16 lanes
   * - multiply lanes
     - ``multiply_lane``
     - ``g_lane[0..15].u_lane``
     - 16 x 8 unsigned multiply
   * - line sums
     - ``line_sum``
     - ``u_line_sum``
     - 16 sums of 32 bits, queue of five sets, four beats out a row
   * - ratio buffer
     - ``ratio_buffer``
     - ``u_ratio_buffer``
     - four beats in a row, 16 ratios of 16 bits, queue of four sets
   * - scatter-add
     - ``scatter_add``
     - ``u_scatter_add``
     - alias combine, read-modify-write with same-word forward
   * - tile port
     - ``tile_port``
     - ``u_tile_port``
     - image load and read, correction write and drain
   * - configuration
     - ``ahb_regs``
     - ``u_ahb_regs``
     - AHB-Lite slave, registers, crossing to the core
   * - wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - ``u_core_reset``, ``u_hclk_core_reset`` and others
     - ICG cell, two-flop synchronizer, reset synchronizer

The parameter ``LANES`` may be 16 or 8. At 8 an entry takes two cycles
(replicas 0 to 7, then 8 to 15), which caps the back pass at 0.5 entries a
cycle. The throughput targets need 16, and the block is built and sized at 16.

The installed Verilog models of both macros do not match their LEF and Liberty
views, so the project writes bank models to the Liberty pin lists.
Both models read with one cycle of latency and start with unknown contents. A
read and a write of one address in the same cycle return X on the register
file, and the RAM returns X as read data in a write cycle. The design does
not rely on either case. The register file's ``wmask_in`` is tied high, because
all writes are whole words, and both of its clock pins are tied to ``clk``.

Rows and passes
---------------

Row format
~~~~~~~~~~

A row is one 64-bit header beat followed by entry codes. Rows start on a
beat boundary. The entry codes are packed as 16-bit units, unit ``k`` of a beat
in bits ``[16k+15:16k]``, consumed from unit 0 to unit 3. Entries start at unit
0 of the beat after the header. After the last entry the rest of that beat is
padding, and the next row's header is the next beat.

Header beat:

=======  ========  ====================================================
bits     field     meaning
=======  ========  ====================================================
[7:0]    count     number of entries, 0 meaning 256
[8]      pass      0 forward, 1 back
[15:9]             ignored
[31:16]  mask      bit ``g`` set drops replica ``g``
[63:32]            ignored
=======  ========  ====================================================

Entry codes:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - code
     - units
     - fields
   * - short
     - one, bit 15 = 0
     - ``[14:8]`` signed delta (-64 to 63), ``[7:0]`` weight. The index is the
       previous index plus the delta, modulo 2048.
   * - long
     - two, bit 15 of the first = 1
     - first unit ``[10:0]`` absolute index, ``[14:11]`` ignored. Second unit
       ``[7:0]`` weight, ``[15:8]`` ignored. The two units may straddle beats.

The previous index is 0 at the start of each row. A row that is cut short or
malformed is not detected (the interface description lists the effects).

Arithmetic
~~~~~~~~~~

For an entry at slot ``s`` with weight ``w``:

* Forward: ``sum[g] += image[g(s)] * w`` for each unmasked replica ``g``,
  unsigned 16 x 8. A row's sums reach at most 256 x 65535 x 255, which fits 32
  bits, so they cannot wrap.
* Back: the product ``p[g] = ratio[g] * w`` lands on slot ``g(s)``, and is zero
  for a masked replica. Each slot ``t`` of the word receives the sum of the
  products that land on the slots of its voxel, and
  ``acc[t] = min(acc[t] + add[t], 2^32 - 1)``.

Because the addends are non-negative, the saturated result of a set of adds
does not depend on their order.

Pipeline
~~~~~~~~

Both passes run down one nine-stage pipeline and multiply in the same stage.

=====  ==============  ==================================  ====================================
stage  name            forward entry                       back entry
=====  ==============  ==================================  ====================================
1      issue           taken from the decompressor         same, once its ratio set is ready
2      permute         replica slots, image read address   replica slots and lane selects
3      SRAM read       image banks read                    none
4      read register   image words registered              row's 16 ratios presented
5      crossbar        lane ``g`` gets slot ``g(s)``       lane ``t`` gets the ratio of the
                                                           replica that lands on slot ``t``
6      multiply        product per replica                 product per slot, correction read
                                                           address
7      accumulate      added into the row's sum set        alias combine, correction read
                                                           data registered
8      add             none                                saturating add with same-word
                                                           forward
9      write           none                                correction write
=====  ==============  ==================================  ====================================

In the forward pass the lanes are indexed by replica, in the back pass by slot,
so that products leave the lanes already in slot order.

Issue rules
~~~~~~~~~~~

Issue is the only place where an entry can wait. Once issued, an entry never
stalls. An entry issues when the decompressor offers it and all of these hold:

* ``CTRL.enable`` is set and the core is out of reset.
* Before a row's first entry (a row boundary), no tile request and no
  core-register write is pending. If one is, issue is held until the pipeline
  is empty, the request or write is served, and none is pending any more.
* For the first entry of a forward row, a line-sum set is free.
* For the first entry of a back row, a complete ratio set (four beats) is in
  the queue.

After a row's first entry, its other entries issue as fast as the decompressor
gives them. The correction read-modify-write takes four cycles from read
address (stage 6) to write (stage 9), within the five-cycle limit. The entry in
stage 8 takes its operand from the youngest of the three older entries that
hits the same word, and from the read data otherwise. All sixteen replicas of
an entry share one word, so one 7-bit compare per older entry serves all
sixteen lanes. A back pass does not stall for a same-word hit.

Queues and throughput
~~~~~~~~~~~~~~~~~~~~~

A forward row sends four sum beats and a back row takes four ratio beats, so a
row of fewer than four entries would hold issue if these were double buffered.
The line sums therefore have a queue of five sets, the ratios a queue of four
sets, and the decompressor five entry beats of read-ahead beside the entry
that it offers (a header takes no room). It sustains one entry a cycle across row boundaries on the workload.
Rows of fewer than four entries can wait for a line-sum set, and rows of one
entry take two beats of the row port each. The depths were
checked against the workload and the bench's short-row patterns. The plan's
four sets and four beats each lost a forward cycle there (the verification
plan, Results), so both grew to five. A sum set is held from its row's first
issue until its last beat is taken, about twelve cycles beyond the row itself,
which is why four sets were not enough for rows of 4, 1 and 4 entries. A ratio set is freed when its row's last entry leaves stage 4. A
line-sum set closes when its row's last entry is accumulated and then drains in
four beats.

Throughput is the number of entries divided by the cycles from the first
entry's issue to the last entry's issue, both counted (last minus first plus
one). It is measured with the input ports always valid and the output ports
always ready, for each pass over a run of rows of that pass alone. The forward
pass must reach 1.0 and the back pass 0.85 entries a cycle on the
scanner-geometry workload that the verification plan describes, with its
row-length histogram. The bench run ``+test=workload`` prints them as
``FIGURE forward_entries_per_cycle`` and ``FIGURE back_entries_per_cycle``.

Tile port
---------

The tile port is a request and response pair of 128-bit beats on the north
edge. An image beat holds two image words of one bank. A correction beat holds
the four accumulators of one word, from a bank pair. Both kinds may be written
and read, and a correction read clears the beat to zero. Requests are served
between rows, on an empty pipeline, and responses return in request order. The
address map, the cycle behaviour and the order against rows are given in the
interface description.

Configuration
-------------

AHB-Lite carries the two alias maps, an enable, a status word and three
counters (rows, entries and stall cycles), and from release 1.1 a fourth that
counts clipped correction writes. Only the status word lives on the
``hclk`` side. The others are core registers, reached through a four-phase
request and acknowledge handshake with two-flop synchronizers (``sync_2ff``),
one access at a time. The held address and data registers have no reset, and
the ``hclk``-side request flop is reset only by the core reset seen on
``hclk``, so a raised request is never withdrawn. The core answers reads at
once and applies writes between rows. The register map is in the interface
description.

Clocks, resets and modes
------------------------

===========  ===========  ==================  ====================================
clock        port         period              domain
===========  ===========  ==================  ====================================
``clk``      ``clk``      952 ps (1.05 GHz)   core and all twelve macros
``hclk``     ``hclk``     2857 ps (350 MHz)   AHB-Lite side, asynchronous to ``clk``
shift        both ports   10 ns (100 MHz)     scan shift, mode ``shift``
===========  ===========  ==================  ====================================

The core clock is one eighth of the 8,400 MT/s LPDDR5X rate. The only path
between the two functional clocks is the handshake in ``ahb_regs``. Function
does not depend on the ratio of the two clocks. Each runs at its period in the
table or slower.

Resets
~~~~~~

* ``rst_n`` is the core reset, active low. It is asserted asynchronously and
  released through ``u_core_reset`` (a ``reset_sync`` on ``clk``) as
  ``core_rst_n``. Core registers use ``core_rst_n`` as a synchronous reset,
  and only where they need one, because ASAP7 scan flops have no asynchronous
  reset. Data registers have none. A second synchronizer, ``u_hclk_core_reset``
  on ``hclk``, gives the core reset as seen on the AHB-Lite side
  (``core_rst_h_n``). Only its first flop is cleared asynchronously, and the
  second takes the reset at an ``hclk`` edge, because the AHB-Lite side is
  not cleared by the core reset but reads it in every flop of its state
  machine. ``rst_n`` must be held low for at least four ``hclk`` periods, and
  must be asserted at power-up.
* ``ahb_hresetn`` is released synchronously to ``hclk`` by the protocol, so it
  is used directly as the synchronous reset of the AHB-Lite state machine and
  is timed as an AHB-Lite input.

A reset of one domain leaves the other running. The core's readies are low
from the first rising edge of ``clk`` after ``rst_n`` falls, so its ports
accept nothing after that edge until the release. While the core is in reset
the AHB-Lite side answers an access to a core register with an ERROR
response. During ``ahb_hresetn``, ``ahb_hreadyout`` is high and
``ahb_hresp`` is OKAY, as AHB-Lite requires. ``rst_n`` clears the enable,
the alias maps and the counters, while ``ahb_hresetn`` changes none of them.
What each reset clears and keeps is listed in the interface description.

Clock gating
~~~~~~~~~~~~

Clock gates (``clock_gate``, a kit ICG) cut the multiply lanes, line sums,
scatter-add, ratio buffer and tile port when idle. The enable of each gate is
forced on while the core is in reset, because a gated register would otherwise
miss its synchronous reset. The flops behind port readies and valids are never
gated.

Scan
~~~~

The block is fully scanned. Sign-off modes are ``func`` and ``shift``.

* ``scan_en`` selects shift and drives the clock gates' test enable.
  ``scan_mode`` bypasses both reset synchronizers.
* There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. The scan ports
  stand in the RTL with ``scan_out`` tied low. The flops are swapped for scan
  flops after the floorplan and stitched by location after global placement.
* A chain never mixes clocks. Chains go to each clock in proportion to its
  flops, at least one each, so one chain holds the ``hclk`` flops and fifteen
  share the ``clk`` flops by location. The scan report names the clock of each
  chain.
* The two stages of a synchronizer are stitched next to each other, and a
  synchronizer never ends a chain.
* The four flops of ``u_core_reset`` and ``u_hclk_core_reset`` stay out of
  the chains and are listed as such in the scan report. Three have an
  asynchronous reset and no scan twin, and the second flop of
  ``u_hclk_core_reset`` follows its synchronizer.

Technology
----------

A build-time script derives the seven-layer technology from the installed
ASAP7 platform. It removes M8, M9, V7 and V8 from the technology LEF's routing,
power and pin layers, with the vias and via rules that use them, so the kit's
DRC and LVS decks still apply. It also removes V9 and the Pad layer. They lie
above M9 and keep no via once M9 is gone, and a cut layer without a via stops
the detailed router and its checker (DRT-0233). No other line of the LEF
changes. The flow and sign-off read the derived LEF. A project script
checks that the final GDS holds no shape on M8, M9, V7 or V8 (layers 80, 90,
75 and 85, any datatype).

Floorplan
---------

Size
~~~~

The outline is 1.25 to 1 (W:H) at 48% starting utilization, counting cells and
macros over the core.

==============================  =============================
item                            area
==============================  =============================
cells, 50,000 at 0.16 um2       8,000 um2
4 x ``fakeram7_128x64``         4 x 16.72 x 21.6 = 1,445 um2
8 x ``fakeregfile_128x64``      8 x 8.36 x 33.6 = 2,247 um2
total                           11,692 um2
core at 48%                     24,360 um2
core at 1.25:1                  about 175 x 140 um
==============================  =============================

Standard cells then fill about 39% of the area left beside the macros. The
plan's estimate sized this table only. The flow sizes the core from the
synthesized area at 48% and 1.25:1, so the frozen RTL's 38,883 cells
(9,907.6 um2 with the macros) give a core of 162.0 x 129.6 um and a die of
166.3 x 133.9 um (22,274 um2). The specification bounds the die area to
22,050 to 22,500 um2.

Macro placement
~~~~~~~~~~~~~~~

The four rotation groups (image bank ``r``, correction banks ``2r`` and
``2r+1``, and their read-modify-write logic) take the four quadrants. The
permutation units, crossbar and lanes take the middle.

* The correction banks stand upright (8.36 um wide, 33.6 um tall) in a north
  band and a south band. Their pins lie on one long edge on M4 and they block
  M1 to M4. In each quadrant the group's two banks face each other across a
  logic area about 30 um wide, which holds the group's read-modify-write logic
  and the banks' hold buffers. The left bank is MY and the right bank R0.
* The banks are not turned by 90 degrees. Their M4 supply stripes run across
  the short side, so the vertical M5 straps cross all of them. Turned, the
  stripes would run parallel to the straps and the pins would lose M4 access.
* The image banks (16.72 x 21.6 um) stand on the west and east edges in the
  middle band, MY on the west and R0 on the east, so that their pins face the
  core. Each edge's pair sits against the two bands, which leaves the middle of
  the edge free for the port pins.
* The bands are about 36 um tall with halos, which leaves about 68 um for the
  middle band and its 43 um of stacked image banks. Each group's pair with its
  logic area is about 47 um wide, so two groups take about 94 um of a band and
  the tile port logic sits between them in the north band.

Each macro has a halo of 2.16 um (eight rows) on its pin side and 0.54 um on
the others, which keeps cells off its edges and leaves the router access to its
pins. No blockage is placed on a pin side beyond the halo, because each macro
input needs about five hold buffers there (about 400 for a correction bank and
370 for an image bank). Gaps of under 10 um between macros
carry placement blockages. Signals cross the macros on M5 to M7.

::

                                 north: tile port (M5)
            +--------------------------------------------------------------+
            | [CB0]>  group 0  <[CB1]   tile port  [CB2]>  group 1  <[CB3] |
            |                                                              |
            | [IB0]>                                                <[IB1] |
      west  | decompressor  permute  crossbar  lanes  line sums            | east
      row   |                                       ratio buffer           | ratio,
      (M4)  | [IB2]>                                                <[IB3] | sums (M4)
            |                                                              |
            | [CB4]>  group 2  <[CB5]              [CB6]>  group 3  <[CB7] |
            |         clk               AHB-Lite, scan                     |
            +--------------------------------------------------------------+
                  south: clk beside CB4, AHB-Lite and scan (M5)

In the sketch, ``>`` and ``<`` mark the pin edge of each macro.

Pins
~~~~

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. Each group of pins is held to a window of its edge that no macro faces,
so that its wires can enter on the pin layer.

==========  ========================  ====  =====  ==============================  ==========
edge        ports                     pins  layer  window                          mean pitch
==========  ========================  ====  =====  ==============================  ==========
west        ``row_*``                 66    M4     25 um between the image banks   0.38 um
east        ``ratio_*``, ``sum_*``    196   M4     25 um between the image banks   0.13 um
north       ``tile_*``                271   M5     77 um between groups 0 and 1    0.28 um
south       ``hclk``, ``ahb_*``,      118   M5     77 um between groups 2 and 3    0.65 um
            ``scan_*``
south-west  ``clk``, ``rst_n``        2     M5     8 um beside correction bank 4
==========  ========================  ====  =====  ==============================  ==========

The east edge is the densest. Its pitch of 0.13 um is between two and three M4
tracks, which still leaves the two-track minimum spacing between pins.

Clock tree
----------

The clock enters at the south-west corner, the only point that the chip's clock
spine passes. An LVT root buffer (BUFx24) at the pin drives a trunk on M6 and
M7 to a centre buffer in the middle of the register mass, and the tree builder
serves the four quadrants from that buffer. The trunk rule doubles the spacing
and widens the wire to 0.16 um. ASAP7's width table allows only 0.032 um or
0.16 um on M6 and M7, and a rule of twice the least width was routed at the
least width without its spacing (DRT-9973). The SRAM clock pins are taken off
the tree builder's macro tree and hung on the register tree, each behind its
own leaf buffer, because a separate macro tree clocks the SRAMs early and costs
hold buffers. Clock buffers and clock gates are LVT. Each RTL clock gate is
copied to the leaves, so that a gate drives a cluster of at most 16 registers
itself rather than standing in series with a leaf buffer. A hand-built H
with four quadrant taps was tried first. Its four trees came out up to
17 ps apart, for 75 to 78 ps of latency spread (late less early arrival,
derates in) at SS, against 62 ps with the tree builder below the centre
buffer.

An RVT tree over this outline comes to about 355 ps before the gates and the
derate, so the LVT budget is:

============================  ==========
part                          insertion
============================  ==========
port driver                   31 ps
trunk                         55 ps
H-tree                        160 ps
leaves and clock gates        45 ps
sum                           about 290 ps
with the 5% derate            about 305 ps
limit                         350 ps
============================  ==========

Skew must stay within 80 ps. Both figures count the port driver, the clock
gates and the derate, and a project script measures them on the clock-tree
database and on the routed one.

Power grid
----------

The grid uses the M1 rails, vertical straps on M5, horizontal straps on M6 and
vertical straps on M7. The M7 straps are the block's VDD and VSS pins. The
macros' M4 supply stripes are joined by M5 straps across each macro.

The chip feeds the M7 straps at points, not along their length. Until chip
integration gives the positions, feed points are assumed on M7 at a 40 um
pitch in both directions, listed as ``power.sources`` in the sign-off
configuration. Over the 166.3 x 133.9 um die that is 5 x 4 points a rail. Fed
along whole straps, the drop check could not fail.

Static drop must stay within 3% of the supply on each rail, judged at the
typical corner (21 mV at 0.7 V). The strap pitch is set by that drop and by the
tracks that the crossbar and write-back buses need on M5 to M7. The README
gives the grid's share of M5, M6 and M7 tracks and the drop on each rail.

Whole sign-off run 4 (commit 97391cd) measured 141.6 mW for the block at TT on
the bench workload, about 200 mA a rail at 0.7 V. The twelve banks take
122.6 mW of it. Their own Liberty views state 58.6 mW, and sign-off adds an
estimate to each instance (4 mW for an image bank and 6 mW for a correction
bank, 64 mW in all) for the rest. The bank figures rest on typical-only views
and are estimates. The plan had estimated about 100 mW for the block (about
160 mA a rail), with 64 mW of it in the banks. Most of the current enters at
the banks, which stand along the die's edges, so the grid is sized for them:

=====================  ===========  ==========  ===========================
layer                  width        pitch       use
=====================  ===========  ==========  ===========================
M1, M2                 0.018 um     row         cell rails, M2 doubling M1
M5                     0.12 um      5.4 um      core straps, vertical
M5 over the banks      0.216 um     1.08 um     joins the banks' M4 stripes
M6                     0.544 um     2.7 um      horizontal straps
M7                     0.544 um     2.7 um      vertical straps and pins
=====================  ===========  ==========  ===========================

Pitches are for each VDD and VSS pair. M6 and M7 straps can be no wider than
0.544 um in the kit, so the finer pitch buys the metal. The feed points are
every point of a 40 um grid centred on the die that falls inside it, 5 x 4 a
rail, which puts a column of points over each edge's banks.

Timing budget
-------------

Port delays count from the mean clock arrival at the registers, and minimum
delays are 0 ps. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and ports are
loaded with 4 fF.

===============================  =======  ========  ===================
ports                            clock    delay     left in the block
===============================  =======  ========  ===================
``row_*``                        clk      430 ps    492 ps
``ratio_*``, ``sum_*``           clk      380 ps    542 ps
``tile_*``                       clk      475 ps    447 ps
``ahb_*``                        hclk     1.4 ns    1427 ps
``scan_in*``, ``scan_out*``      shift    3.0 ns    6970 ps
===============================  =======  ========  ===================

The last column is the period less the port delay and the 30 ps setup
uncertainty. Because as little as 447 ps is left, data inputs are registered at
the edge with no logic in front, and outputs, readies included, come straight
from flops.

Setup uncertainty is 30 ps and hold uncertainty 8 ps on all clocks. Cells and
nets carry a 5% OCV derate. Both macros have only a typical timing view, so
they carry a 10% derate at all corners, and figures that rest on them are
estimates. Setup and hold are judged at SS, 0.63 V, 100 C, and hold also at FF.

Vt mix
------

SLVT cells may be at most 25% of all cells. Clock buffers and clock gates are
LVT. Synthesis may use RVT, LVT and SLVT for logic, and a project script counts
the SLVT share on the final netlist.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target (the statement of work, Targets)
     - value
     - checked by
   * - core clock at SS, 0.63 V, 100 C with OCV, hold also at FF
     - 952 ps
     - sign-off timing
   * - AHB-Lite clock, asynchronous to the core
     - 2857 ps
     - sign-off timing and crossing check
   * - scan shift clock
     - 10 ns
     - sign-off timing in ``shift``
   * - uncertainty
     - setup 30 ps, hold 8 ps
     - sign-off timing
   * - port delays
     - see Timing budget
     - sign-off port budgets
   * - modes, full scan, clock gating
     - ``func``, ``shift``, 16 chains
     - sign-off in both modes, and the scan shift simulation
   * - outline and starting utilization
     - 1.25:1, 48%
     - floorplan check script
   * - pin edges, macro orientation, routing layers
     - see Floorplan
     - floorplan check script
   * - clock insertion and skew
     - at most 350 ps and 80 ps
     - clock-tree script
   * - SLVT share
     - at most 25% of cells
     - Vt share script
   * - static IR drop per rail
     - at most 3%
     - sign-off power-grid check with the feed points
   * - throughput
     - forward 1.0, back 0.85
     - bench run ``+test=workload``, judged by sign-off's goals
   * - seven-layer stack
     - no shape on M8, M9, V7, V8
     - GDS layer script
   * - no unknown control output after reset
     - every reset alone
     - four-state reset simulation

Release 1.1: clipped-write counter
----------------------------------

Release 1.1 adds one read-only core register, ``CLIPS`` at 0x14, which counts
the correction writes that clipped. It is built as a functional ECO on release
1.0's routed database. Release 1.0's RTL, bench, model and layout scripts stay
as they are, and the change is carried by patches that are applied to a copy.

Function
~~~~~~~~

* A correction write of the scatter-add unit (stage 9) counts once when at
  least one of its sixteen sums exceeded 2^32 - 1 and was written as
  2^32 - 1. A word that already holds 2^32 - 1 and gets a zero addend is not
  counted, since its sum does not exceed 2^32 - 1. Tile-port writes and drains
  never count.
* ``CLIPS`` is 32 bits wide, wraps as the other counters do and is cleared by
  ``rst_n`` alone. ``ahb_hresetn`` leaves it as it is.
* The counter takes a clipped write at the end of the write cycle. A read
  returns the value at the cycle in which the core answers the request, so it
  holds every clipped write made before that cycle and none made in it.
* On the bus, 0x14 answers as ``ROWS`` does in every row of the Transfers
  table. In core reset any access ends with ERROR and a write is dropped.
  Otherwise a read gets wait states until the core answers, and a write is
  OKAY with no wait state and is ignored. Addresses 0x18, 0x1C and 0x40 to
  0xFC stay unmapped.

RTL change
~~~~~~~~~~

======================  =====================================================
unit                    change
======================  =====================================================
``scatter_add``         ``s8_clip[15:0]``, one flag for each slot, loaded with
                        the saturating add's carry out in the cycle in which
                        the sum is loaded. Output ``s8_clipped``, the OR of
                        the sixteen flags.
``pass_control``        ``clips[31:0]``, cleared by the core reset and
                        incremented when the write stage holds a whole back
                        entry and ``s8_clipped`` is set, as ``back_done`` is
                        qualified. Output ``count_clips``.
``ahb_regs``            0x14 (word 5) joins the read-only core words in the
                        bus decode, and the core read mux returns
                        ``count_clips`` for it.
``projector``           the two new connections.
======================  =====================================================

The flags take the scatter-add unit's gated clock, as the sums that they
describe do. That gate is open in every cycle in which a back entry enters
stage 8, so a flag is loaded whenever its write will be counted, and a flag
left from an idle cycle is never read, because the count is qualified by the
write stage's valid and back bits. The counter takes the ungated ``clk``, as
the other counters do.

Gate-level change
~~~~~~~~~~~~~~~~~

The ECO script reads release 1.0's final database and finds every object that
it taps by query. No generated name is typed in. Register names below are the
RTL's, and ``valid[8]`` and ``back[8]`` of pass control belong to the entry in
the write stage (stage 9 of the Pipeline table), whose sums ``s8_sum`` hold.

* Carry of slot ``k``: among the gates that drive the data inputs of the 32
  flops ``u_scatter_add.s8_sum[32k+31:32k]``, the net that enters the most of
  them at an input whose value 1 forces the output to 1 (an OR input, the
  ``B`` input of an AO21 or the ``C`` input of an AO221). It drives the data
  input of ``s8_clip[k]`` directly. The script stops if fewer than 8 of the 32
  gates share one such net, and the equivalence proof after the ECO shows
  that each tap is the carry out.
* Write-stage update: the OR2 or NOR2 gate whose inputs are exactly the QN
  outputs of ``valid[8]`` and ``back[8]``. That gate lies on the row counter's
  path, so the tap is taken behind the inverter on its output where there is
  one, and the new logic inverts it as needed.
* Core reset and its ``hclk`` copy: the net that follows the second stage of
  each reset synchronizer through its single-load scan-mode gates, and from it
  the buffer-tree net of the needed polarity nearest to each new gate.
* Bus inputs: the net behind each AHB-Lite input port's buffer.
* Read mux: the data inputs of ``u_ahb_regs.read_data[31:0]``, and the QN
  outputs of ``u_ahb_regs.taken_word``, ``core_state`` and ``taken_write``.
* Bus decode: the data inputs of ``u_ahb_regs.bus_state[2:0]``,
  ``hreadyout_q`` and ``hresp_q``, and the QN outputs of ``bus_state[2:1]``.

==============================  ======  ==========================================
logic                            cells  built as
==============================  ======  ==========================================
``s8_clip`` flags                   16  scan flops, D from the slot's carry
write qualifier                      7  four AND4 of the flags' QN, one AND4, an
                                        inverter on the update tap where it is
                                        active high, and an OR2
``clips`` counter flops             32  scan flops
increment and reset                102  4-bit groups: group OR4s, a ripple of
                                        OR2 group carries, a carry gate for bits
                                        1 to 3 of each group, an XOR or XNOR and
                                        a NOR2 with the active-high core reset
                                        for every bit
read mux                            68  a word-5 select of four gates, then
                                        NOR2 and OR2 in front of each
                                        ``read_data`` data input
bus decode                          16  a match of 17 literals, and five gates
                                        in front of the state, ready and
                                        response flops
fanout and timing buffers           20  allowance
total                              261
==============================  ======  ==========================================

The word-5 select is true only in the one cycle in which the core state is
``TAKEN`` and the access is a read. In that cycle the old read mux gives 0 for
word 5, so the OR gives ``clips``. In every other cycle the select is 0 and the
old data input, which holds the register, passes unchanged.

The 17 literals of the bus match are ``ahb_hsel``, ``ahb_hready``,
``ahb_htrans[1]``, ``ahb_haddr[7:0]`` equal to 0x14, ``ahb_hsize`` equal to
word, both resets released (``ahb_hresetn`` and the core reset seen on
``hclk``), and a bus state in which an address phase is taken. Those are the
states with ``HREADYOUT`` high (``IDLE``, ``WRITE_NOW``, ``ERROR2``) and the
unused code 7, which share one branch of the next-state logic and are told
from the others by ``bus_state[2]`` equal to ``bus_state[1]``. Where the match
is set, the five gates give ``READ_WAIT`` with ready low (read) or ``IDLE``
with ready high (write), and response OKAY. The request, the held word and the
read data need no change, because the request is raised from ``READ_WAIT``
and the held word is taken from the address that every accepted transfer
loads. Every case outside the match keeps release 1.0's answer, which for
0x14 equals the answer for ``ROWS``:

===================================  ===============================  =====================
access to 0x14                       release 1.0 (unmapped)           release 1.1, as ROWS
===================================  ===============================  =====================
word read, core running              ERROR                            wait states, data
word write, core running             ERROR                            OKAY, no wait, ignored
any access in core reset             ERROR                            ERROR (old logic)
byte, halfword or unaligned          ERROR                            ERROR (old logic)
during ``ahb_hresetn``               reset values                     reset values (old logic)
===================================  ===============================  =====================

The block is built with 16 lanes. With 8 lanes the flags would be loaded with
the sums of the second half, which are those of all sixteen slots, and the
count is qualified by the same half bit as the write.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The script runs in this order: fill out, incremental global route opened,
edits, placement of the new cells, clock and scan connections, the changed
nets' wires removed, global route closed, timing repair, placement of the
repair cells, a second incremental global route, fill, detailed route,
extraction. It routes on M2 to M7 as release 1.0 does.

* Every release 1.0 cell is locked, and each new cell starts at the centre of
  the pins that it connects to before the detailed placer puts it in free
  sites nearby. No release 1.0 cell moves.
* Each ``s8_clip`` flop takes the nearest leaf net of the clock gates with
  the same enable as the ``s8_sum`` flops' gate, and each ``clips`` flop the
  nearest leaf of the ungated ``clk`` tree. A leaf is judged by tracing its
  net back through the tree's buffers to a clock gate (and that gate's enable
  to its source) or to the ``clk`` port, and only nets that clock registers
  alone are taken.
* Each new flop is stitched into the ``clk`` chain of the nearest plain chain
  flop on its own clock leaf, just ahead of it, and takes that flop's scan
  input net and scan enable. The path into the new flop then has the clock
  relation of the path that it replaces, and the path out of it has no skew.
  Flops are inserted one at a time, each taking the scan input net as it
  stands. Every flop inverts in shift, which the scan shift simulation
  follows. It runs on every chain of the ECO'd layout, and the integration
  notes give the new lengths.
* Release 1.0 cells and nets are marked untouchable during repair, so that
  sizing and buffering act on the new logic only.

Verification
~~~~~~~~~~~~

* The bench and model get their own patch with a ``clips`` run that covers
  the cases listed in the interface description (Where requests meet), and
  the verification plan lists them. Three planted faults are caught by it.
* Synthesis of the patched RTL is the reference of sign-off's equivalence
  check of the ECO'd netlist, and sign-off's rtl check compares that netlist
  with the patched RTL. The project's own equivalence checker gave no answer
  on the ECO'd netlist, so sign-off's check is the proof.
* ``make signoff`` rebuilds release 1.0, signs it off, applies the ECO and
  signs off the ECO'd layout with every project check on both layouts.

Targets
~~~~~~~

* All of release 1.0's limits, unchanged, on the ECO'd layout, signed off as
  ``projector_clips`` with release 1.0's final database as the frozen start.
* Placement, pins, pin order and outline of release 1.0 kept.
* At most 522 cells added (twice the estimate above) and no cell moved.
* Clock insertion at most 350 ps and skew at most 80 ps on the routed ECO.
* Equivalence of the ECO'd netlist with the synthesized patched RTL.

Release 2.0: the 1.2 GHz grade
------------------------------

The accelerator's next memory interface runs LPDDR5X at 9,600 MT/s, and the
core clock stays one eighth of it. The second grade of the block therefore
runs ``clk`` at 833 ps at SS, 0.63 V, 100 C with 5% OCV, with hold also at FF.
It has release 1.1's function, ``CLIPS`` included, in a new layout that drops
into release 1.0's place on the chip. Its sign-off name is ``projector_1200``.
All other targets are release 1.0's: the port budgets in picoseconds, ``hclk``
at 350 MHz, shift at 100 MHz, uncertainty of 30 and 8 ps, ``LANES`` = 16, the
throughput on the same workload, the read-modify-write and forward latencies,
the clock tree, the SLVT share, seven layers and the static drop.

Sources
~~~~~~~

Releases 1.0 and 1.1 stay buildable and signed off as they are, so ``rtl/``,
``tb/``, ``model/``, ``constraints/`` and ``eco/clips/`` are not edited. The
grade's RTL is its own tree, ``grade1200/rtl``, started as a copy of release
1.1's patched sources, so that its history shows each change against release
1.1. A parameter in ``rtl/`` was not used, because release 1.1's patch would
then meet changed text and release 1.0 would resynthesize from different
sources, which moves the ECO's taps. The grade has its own functional
constraints at 833 ps, whose crossing bound is one core period, and shares the
port budgets, derates and the shift mode with release 1.0. The testbench is
release 1.1's: the locked bench with release 1.1's bench patch, unchanged. The
layout's stage scripts read a grade settings file after release 1.0's, and a
setting that the grade needs is added with a value that keeps release 1.0's
build as it was. Two such settings reach synthesis: the grade synthesizes for
92% of its period, and it bars AO32 cells from synthesis and from the layout's
repair, because the router, which writes the timing views, reads their
minimum delay up to 13 ps shorter than sign-off's timer, and a view of a port
behind one then misses the view check (record Sign-off of the 1.2 GHz grade).

Trial at 833 ps
~~~~~~~~~~~~~~~

Release 1.1's RTL was synthesized unchanged at 833 ps and placed in release
1.0's die and core with scan flops, clock gates, OCV and uncertainty (the
record of the trial in ``runs/``). After the flow's repair at placement, 77
endpoints failed and 396 were within 42 ps (5% of the period):

===========================================  =========  =========  ============================
start to end                                 endpoints  worst      kind
===========================================  =========  =========  ============================
lane weight and crossbar value to product          112  -48.7 ps   multiply, no loop
lane product to the alias combine                   62  -54.1 ps   four products added, no loop
``tile_rsp_ready`` to the response queue           112  +8.4 ps    port input into logic
``accumulate_set`` to the line-sum sets             85  +27.3 ps   one-cycle loop
tile-port bank enable to the stall counter           7  -31.2 ps   counter increment
decompressor read pointer to entry index             4  -33.5 ps   entry decode
clip flags to ``CLIPS``                              5  +1.3 ps    counter increment
forward selects to ``s8_sum``                        6  +30.1 ps   one-cycle loop
===========================================  =========  =========  ============================

The trial confirms the plan's list of places, but not its order. Synthesis
builds each adder as fast as the clock asks, so the two loops, which have one
add each, came out with time to spare, and the paths with several adds in
series (the 16 x 8 multiply and the four-way alias combine) fail. A scan flop
costs 116 ps of each period at SS (65 ps clock to output and 51 ps setup).

Pipeline
~~~~~~~~

The multiply takes two stages, and the back pass gets one more stage for the
alias combine. The forward pass is one stage longer and the back pass two.

=====  ================  ==============================  ======================================
stage  name              forward entry                   back entry
=====  ================  ==============================  ======================================
1-5                      as in release 1.1               as in release 1.1
6      multiply 1        value times weight bits 3:0     same
                         and bits 7:4, registered
7      multiply 2        product, the two parts added    same
8      accumulate        added into the row's sum set    mirror pair sum, correction read
                                                         address
9      combine                                           diagonal pair sum, read data out of
                                                         the bank and into the read register
10     add                                               saturating add with same-word forward
11     write                                             correction write
=====  ================  ==============================  ======================================

The alias combine adds a slot's own product and those of its mirror, diagonal
and diagonal-mirror slots. The mirror of the diagonal slot is the diagonal of
the mirror slot, so the combine is two adds of two terms. Stage 8 forms
``A[t] = p[t] + m p[MID(t)]``, with ``m`` the entry's mid-plane flag, from two
neighbouring lanes. Stage 9 forms ``A[t] + d A[DIAG(t)]``, with ``d`` the
diagonal flag, across the rotation groups. The mid-plane flag is looked up in
stage 7 and the diagonal flag in stage 8, each a stage ahead of its add, so
that no 128-to-1 lookup stands in front of an adder.

The correction read address moves with the combine to stage 8. From read
address to write is then four cycles, stages 8 to 11, within the five-cycle
limit, with the bank's registered read and the read register inside. An entry's
read sees every write made before its cycle. The three older entries are at
stages 9, 10 and 11 when it reads, and the one at stage 11 writes in that same
cycle, which the register file returns as X. The forward therefore covers three
entries in flight, as in release 1.1, and the entry at stage 10 takes its
operand from the youngest of them that hits its word, else from the read data.
The compares are made at stage 9 and registered as one-hot selects, so the
same-word forward is still one cycle, the compare and select of release 1.1
with the compare moved ahead of its register.

Loops
~~~~~

The saturating add and the line-sum add stay one-cycle loops, because each
entry adds onto what the entry before it wrote one cycle earlier, and two
back entries on one word may come in consecutive cycles. Neither takes a
stage.

* Scatter-add. The forward selects are decoded a stage early, as in release
  1.1, but into one-hot flops that are copied for every slot, so that a select
  drives one slot's 32 bits instead of 512. The loop is then an AND-OR of four
  operands and the 32-bit add with its clamp.
* Line sums. The set select is decoded a cycle early into one-hot flops copied
  for the lanes, and a row's first entry selects no set, so its operand is
  zero. The loop is then an AND-OR over the sets and the add.

The add is not split and the sums are not kept in carry-save form, because the
trial's loops have time to spare at 833 ps and the early selects give them
more. Saturation and ``CLIPS`` are therefore exact as in release 1.1. A sum is
clamped in the cycle of its add, the forwarded operand is always the clamped
word, and a write counts once when one of its sixteen adds passed
2^32 - 1. A word held at 2^32 - 1 that gets a non-zero addend passes it again
and counts again, as in release 1.1.

Units
~~~~~

=====================  ==========================================================
unit                   change from release 1.1
=====================  ==========================================================
``multiply_lane``      two stages, the product's two parts registered between
                       them
``scatter_add``        combine in two stages, read address at stage 8, read
                       register at stage 10, per-slot one-hot forward selects,
                       sums and clip flags loaded at stage 10, write at 11
``line_sum``           products at stage 8, one-hot set selects copied for the
                       lanes, the first-entry zero folded into them, queue depth
                       as derived below
``pass_control``       control pipe to stage 12, the busy term and the clock
                       gate enables over the new stages, ``CLIPS`` counted at
                       the new write stage, and each counter's increment formed
                       from the count alone, so that the late issue decision
                       only selects
``tile_port``          two-entry output stage, so that ``tile_rsp_ready`` only
                       selects between registers
``row_decompressor``   the group queue read by a one-hot pointer, with no added
                       stage
``projector``          the new stage signals
=====================  ==========================================================

The tile port's output stage works as the line sums' drain does. The output
register and one staging register form a two-entry queue, a beat is taken
from the response buffer while the queue has room as registered, and
``tile_rsp_ready`` selects only which register loads. No beat is dropped when
``tile_rsp_ready`` falls with both entries full.

Line-sum queue depth
~~~~~~~~~~~~~~~~~~~~

A sum set is held from its row's first issue until its last beat is taken. In
release 1.1 that is 12 cycles beyond the row, and the grade's extra multiply
stage makes it 13. The drain takes four beats a row, one a cycle, so rows of
fewer than four entries queue their sets behind each other. With ``S`` sets a
row issues without waiting when every run of ``m >= S - 1`` rows ahead of it
holds at least ``11 + 4 (m - S + 1)`` entries in the grade (10 in release 1.1).

Each sequence in the table below follows a row of 16 entries and is closed by
a long row of 32, with every input valid and every output ready. The table
counts the cycles lost over the whole sequence.

==============================  ===============  ==========  ==========
rows ahead of a long row        release 1.1, 5   grade, 5    grade, 6
==============================  ===============  ==========  ==========
5, 5, 4, 1, 4                   no loss          no loss     no loss
2, 2, 2, 2, 6                   2 cycles         3 cycles    no loss
1, 1, 1, 5, 5                   2 cycles         3 cycles    no loss
4, 1, 4, 1 (10 entries)         no loss          1 cycle     no loss
the workload (353 rows)         no loss          no loss     no loss
==============================  ===============  ==========  ==========

Five sets would lose a cycle on sequences that release 1.1 served, although
neither the workload nor the locked bench holds one, so the grade takes six
sets (512 more flops). Six sets at 13 cycles never stall where five did at 12.
A short-row bench of the grade's own (``make grade-short-rows``) drives such
sequences after a row of 16 entries and fails on five sets, which lose 3 to 7
cycles on them. Four sets would lose four cycles on the workload. No depth
serves every sequence, because each row takes four beats of the sum port:
rows of 2, 2, 2, 2 and 2 entries lose a cycle even with six sets, and so did
their like in release 1.1.

Sizes
~~~~~

=================================  ===========  ===================================
item                               flops        note
=================================  ===========  ===================================
multiply parts                     640          16 lanes x 40 bits
mirror pair sums                   400          16 x 25 bits
forward selects                    64           16 slots x 4
line-sum set selects               about 80     copies for the lanes
sixth line-sum set                 512
tile port output stage             about 130    the staging entry
control pipe and counters          about 60
total                              about 1,900
=================================  ===========  ===================================

With their adders and the scan swap, the grade comes to about 43,000 cells
before layout and about 50,000 after repair, and 500 spare cells on top.
Synthesis of the grade counted 43,795 cells with AO32 barred (43,285 before)
and 12,496 registers, 1,728 more than release 1.1.

Floorplan and power
~~~~~~~~~~~~~~~~~~~

The die (166.32 x 133.92 um), core (162.0 x 129.6 um), pins and pin order are
taken from release 1.0's final DEF, and the core is not sized from synthesis.
The M7 straps are the supply pins and stay as release 1.0's. Release 1.1's
cells at 833 ps start at 48.2% of the core (trial), and the grade at about 51%.
The banks keep release 1.0's places, since no path of the trial runs to a bank.
The M5 and M6 straps stay as release 1.0's. The drop scales with the power.
Release 1.0 dropped 2.17% on VDD and 2.09% on VSS at 141.6 mW. At 1.2 GHz the
switching power rises by 14%, the banks' Liberty power with it, and the bank
estimates are 4.6 and 6.9 mW, which gives about 165 mW and 2.5% a rail.

Clock tree
~~~~~~~~~~

The tree is release 1.0's, from the south-west pin through the trunk and the
centre buffer, with the gates copied to the leaves. About 1,900 more flops add
about 120 leaves. On release 1.0's routed layout the clock-tree check measured
301 ps of insertion and 28 ps of skew at SS, and the flow's latency spread (late
less early arrival, derates in) was 62 ps. The grade is expected near those
figures, within the limits of 350 ps and 80 ps.

Spare cells
~~~~~~~~~~~

About 1% of the cells are spares for later metal-only fixes. They are created
after global placement, spread evenly over the logic areas, with their inputs
tied, and placed and legalized with the rest. The gates are dont_touch. The
spare flops stay free, so that the tree builder gives them a clock leaf, and
join the scan chains with their data inputs tied, so that the block stays
fully scanned. The mix, count and spacing are in the integration notes, and a
picture shows them.

Timing budget
~~~~~~~~~~~~~

The port delays are release 1.0's in picoseconds, so less of the period is left
in the block.

===============================  ========  ===================
ports                            delay     left in the block
===============================  ========  ===================
``row_*``                        430 ps    373 ps
``ratio_*``, ``sum_*``           380 ps    423 ps
``tile_*``                       475 ps    328 ps
``ahb_*``                        1.4 ns    1427 ps
===============================  ========  ===================

Inputs are registered at the edge and outputs come from flops, as in release
1.0. The two ready inputs, ``tile_rsp_ready`` and ``sum_ready``, also select
between two registers and so fan out to about 130 and 260 flops, which the
328 ps and 423 ps left must cover with their buffer trees. Placed timing at SS
must be within 5% of the period (worst slack at least -42 ps) before detailed
routing.

Synthesis builds adders only as fast as its estimate of the layout asks, and
at 833 ps that estimate left the placed adders 30 to 50 ps short. The grade is
therefore synthesized for 92% of its period (770 ps). The layout's own
constraints leave ``scan_en`` free, as release 1.0's do, so that the shift
paths get hold repair, but give it the whole period, because release 1.0's
475 ps budget would ask for a scan-enable tree of 328 ps to 12,500 flops that
sign-off times only in shift mode at 10 ns.

Release 2.1: ``CLIPS`` saturates
--------------------------------

The host reads ``CLIPS`` once per reconstruction iteration to learn whether any
accumulator clipped. At 1.2 GHz a back pass that clips on every write passes
2^32 clipped writes in about 3.6 s, and a wrapping count then reads low or
zero. From release 2.1 ``CLIPS`` stops at 2^32 - 1. Everything else is release
2.0's: ports, register map, ``ROWS``, ``ENTRIES`` and ``STALLS`` (which still
wrap, since the host takes differences of them), 833 ps and every target. The
change is made in metal only on release 2.0's final layout, so release 2.0's
base layers serve it. Its sign-off name is ``projector_1200_clipsat``.
Releases 1.0 and 1.1 keep the wrapping counter.

Counter rule
~~~~~~~~~~~~

* A clipped write (as defined in the Projector interface, Counters) adds one
  to ``CLIPS`` when it finds the count below 2^32 - 1, and leaves it when it
  finds 2^32 - 1.
* A core reset clears the count, as before. A bus reset does not.
* A read still returns the count of the cycle in which the core answers. A read
  answered in the cycle of a clipped write that finds 2^32 - 2 returns
  2^32 - 2, and the next read returns 2^32 - 1. A read answered in the cycle
  of a clipped write that finds 2^32 - 1 returns 2^32 - 1.

The host sees no difference below 2^32 - 1. A reading of 2^32 - 1 means at
least that many clipped writes since the last core reset, and any nonzero
reading still means that some accumulator clipped. The locked bench, with
release 1.1's bench patch and one more patch that makes its model saturate, sees
the same counts as before, because none of its runs comes near 2^32 - 1.

Sources
~~~~~~~

The change lives in ``eco/clipsat/``: an RTL patch on the grade's sources (the
reference for sign-off's equivalence check), a bench patch on top of release
1.1's, the edit script on release 2.0's final database, the saturation bench
and the planted faults. ``rtl/``, ``tb/``, ``model/``, ``constraints/``,
``eco/clips/`` and ``grade1200/`` are not edited, and the testbench lock stays
as it is.

Release 2.0's count
~~~~~~~~~~~~~~~~~~~

The plan was made from release 2.0's routed netlist. Names below are that
netlist's.

* The count is 32 ``SDFHx1`` flops, ``u_pass_control.clips[0..31]``, which
  hold it inverted on QN and sit in a patch of about 13 x 6 um near
  (28, 24) um.
* Each bit's next state is an AND-OR of the bit, its increment and the core
  reset, selected by one hold net. The hold net comes from one ``AO33x2``
  (``_049132_``): the core reset released AND no back write, twice on A2 and A3,
  or the core reset released AND no clipping slot. Its 13 loads include an
  ``INVx5`` that gives the inverted hold to 30 more pins and a buffer to 23.
  No write is an ``OR2`` of the stage-10 valid and back flags' QN pins
  (``_013372_``), and an inverter of it gives the back write (``_013373_``).
* The incrementer ripples its carries through OR gates of the QN pins, in
  groups of two to five bits. The OR of bits 0 to 20 (``_015897_``, an
  ``OR5x1``) is the complement of the carry into bit 21, and the OR of bits 0
  to 23 (``_015909_``) that of the carry into bit 24. The carry into bit 31
  (``_015940_``) is the AND of bits 0 to 30.

At SS, timed by the flow one corner a session with its extracted wires, the
carry into bit 31 settles at 905 ps and the ORs of bits 0 to 20, 0 to 21 and
0 to 23 at 680, 706 and 742 ps. The hold gate's A2 and A3 are required by
741 ps (falling) and 753 ps (rising), because the hold net then needs up to
300 ps to reach the last data pin. A detect built on the carry into bit 31
would miss by about 200 ps, as the change request feared. A first edit took
the OR of bits 0 to 23 and missed by 16 ps in sign-off (-46.5 ps in the flow),
so the detect takes the OR of bits 0 to 20 and builds the AND of bits 21 to
31 from spares.

Edit
~~~~

The hold gate's A2 and A3 leave no write. A2 takes "no write, or bits 0 to 24
all ones" and A3 "no write, or bits 25 to 31 all ones", so its first product
becomes the core reset released AND (no write OR a full count), and a clipped
write that finds 2^32 - 1 holds the count. The OR of bits 0 to 20, the late
input, passes one new gate, on the OAI22's fastest pin.

==============  =====================  =====  =========  =====================================
net made        spare                  group  distance   inputs
==============  =====================  =====  =========  =====================================
ones_21         ``spare_6_NOR2x1_5``   6      19.3 um    QN of bits 21 and 22
ones_23         ``spare_6_NOR2x1_4``   6      15.0 um    QN of bits 23 and 24
not_ones_21     ``spare_6_NAND2x1_2``  6      0.8 um     ones_21, ones_23
ones_25         ``spare_0_NOR2x1_5``   0      16.4 um    QN of bits 25 and 26
ones_27         ``spare_0_NOR2x1_4``   0      14.7 um    QN of bits 27 and 28
not_ones_25     ``spare_0_NAND2x1_2``  0      0.9 um     ones_25, ones_27
ones_29         ``spare_6_AOI22x1_8``  6      9.6 um     QN of bits 29 and 30, each on a pair
one_31          ``spare_6_INVx2_7``    6      11.1 um    QN of bit 31
not_ones_29     ``spare_6_NAND2x1_3``  6      2.1 um     ones_29, one_31
hold_low        ``spare_6_OAI22x1_9``  6      7.9 um     A1 OR of bits 0 to 20, A2
                                                         not_ones_21, B1 write, B2 tied
hold_high       ``spare_0_OAI22x1_9``  0      19.5 um    A1 write, A2 tied, B1 not_ones_25,
                                                         B2 not_ones_29
==============  =====================  =====  =========  =====================================

The distance runs from the spare's centre to the mean of the cells that its
nets join. No NOR2 was left within 20 um for bits 29 and 30, so an AOI22
with its inputs paired serves as one. Each net made is named
``clipsat_<net>``. The nets broken are no write (it loses the hold gate's A2
and A3) and the tie nets of groups 0 and 6, which lose the 24 inputs now in
use. The QN nets of bits 21 to 31 and the OR of bits 0 to 20 gain one load
each, and the write two. These 27 nets are routed again whole, and no other.
The script finds every cell and net by query (registers by name, the OR of
bits 0 to 20 by the bits behind it, the hold gate by its two pins on no
write, spares by kind and distance) and stops where a query finds more or
fewer than one. It clears dont_touch on the eleven spares and the two tie
nets only, and sets it again once the route is done.

New paths
~~~~~~~~~

The estimate before the edit put the OR of bits 0 to 20 through the OAI22 at
about 725 ps against 753 ps required. The edited layout, timed by the flow
one corner a session, and sign-off give the figures in the record of the
edit. Hold on the new paths is long, because every one passes two or more
gates before the hold gate.

Layers
~~~~~~

The old routes of the broken and joined nets reach M5 and M6 (no write has an
M5 run, and some QN nets M5 and M6 ones), and the router takes M5 and M6 for
some of the new ones although their guides stay on M2 to M4, so the plan
expects M1 to M6 and V1 to V5 to change, and M7 and V6 to keep release 2.0's
shapes. The sign-off configuration holds M7 and V6 with the base layers, and
the masks changed are read from a layer-by-layer comparison of the two GDS
files.

Tests
~~~~~

Sign-off's bench may not reach inside the design, and 2^32 clipped writes are
out of a simulation's reach, so sign-off covers the saturation through the
equivalence of the edited netlist with the patched RTL. The saturation bench
(``make clipsat-saturation`` on the patched RTL, ``make
clipsat-saturation-netlist`` on the edited netlist with the banks' models)
deposits into the count, by flop name in the netlist, and checks the counter
rule above, a count that passes 2^31 - 1, and a read through AHB-Lite.
Planted faults, each caught by a named check or run, are listed in the
sign-off configuration.

Release 3.0: the compact slice
------------------------------

The next accelerator carries sixteen slices in a denser array, and its
floorplan gives each slice a slot of exactly 150.0 x 120.0 um (18,000 um2).
Release 1.0's die is 166.32 x 133.92 um (22,274 um2), so the slot saves
4,274 um2 a slice, about 68,400 um2 over sixteen. Release 3.0 is a new layout
in that slot. Its sign-off name is ``projector_compact``.

What stays
~~~~~~~~~~

* Function: release 1.1's, with release 2.1's counter rule (``CLIPS`` stops at
  2^32 - 1, see "Release 2.1: CLIPS saturates", Counter rule).
* Pipeline: release 1.0's. The grade's extra stages cost about 2,200 flops that
  952 ps does not need.
* Ports, register map, pin edges and the order of the pins along each edge, as
  in release 1.0.
* Every target but the outline: ``clk`` at 952 ps at SS with OCV, hold at FF,
  ``hclk`` 2857 ps, shift 10 ns, 30 and 8 ps of uncertainty, the port budgets,
  insertion at most 350 ps and skew at most 80 ps, SLVT at most 25% of cells,
  seven layers, static drop at most 3% a rail with 4 and 6 mW a bank,
  throughput 1.0 forward and at least 0.85 back on the same workload, the
  five-cycle read-modify-write and the one-cycle forward.
* Constraints: release 1.0's, unchanged.

Sources
~~~~~~~

The sources are release 1.0's RTL with release 1.1's patch and a saturation
change of their own (``compact/rtl.patch``), which gates ``pass_control``'s
increment of ``clips`` while the count is all ones. Release 2.1's patch is
written against the grade's pass control and does not apply. The bench is the
locked bench with release 1.1's and release 2.1's bench patches. ``rtl/``,
``tb/``, ``model/``, ``constraints/``, ``eco/`` and ``grade1200/`` are not
edited. Synthesis is release 1.0's. Its first run gave 39,154 cells (10,768
registers), 271 more than release 1.0's 38,883, and no RTL change beyond the
two patches was needed.

=========================  ============================================  ======================
unit                       change from release 1.0                        registers (1.0 / 3.0)
=========================  ============================================  ======================
``pass_control``           ``CLIPS`` counter, held at 2^32 - 1            248 / 280
``ahb_regs``               ``CLIPS`` read at 0x14                         418 / 418
``scatter_add``            clip flag of each slot at stage 8              2,500 / 2,516
``projector``              the count and the flags wired through          (top)
every other unit           none                                           as release 1.0
=========================  ============================================  ======================

Register counts are those of the final layouts (release 1.0 as rebuilt, and
the compact slice's "centre" trial).

Outline
~~~~~~~

The die is 150.0 x 120.0 um and the core 145.152 x 114.48 um from
(2.16, 2.16), on the macro grid (0.432 um across, 2.16 um up). The margins are
2.16 um on the west and south and 2.688 and 3.36 um on the east and north, and
the core's aspect is 1.268. The slot replaces release 1.0's rule of 48%
starting utilization, so the floorplan check holds the die, the core, the pin
edges and the pin order, and reports the utilization.

=================================  ===========
item                               area
=================================  ===========
cells after scan swap              6,352 um2
12 banks                           3,692 um2
core                               16,617 um2
start, cells and banks             60.5%
after placement, taps and spares   68.2%
final layout, fill left out        70.7%
=================================  ===========

The utilization figures are those of the "centre" trial (Compact slice
floorplan trial, in the run records); the final figures of the released
layout are in the README. The cells take 7,137 um2 of the 10,283 um2 of rows
that the banks, keep-outs and blockages leave free (69.4%). Release 1.0's site
of padding on each side of a cell would raise that to 80.5%, above which the
placer refuses any density, so global placement runs without padding at a
target density of 0.72 instead of 0.60. Placed and routed both ways, the
layout without padding read 20 ps more setup at SS in sign-off for a little
more overflow (Compact slice closure, in the run records).

Feed points
~~~~~~~~~~~

The feed points stand on a 40 um grid counted and centred over the core, as
many as fit inside it, each moved sideways onto the nearest M7 strap of its
net. This gives release 1.0's 20 points a rail unchanged, and on the compact
core four columns (x 14.74, 54.74, 94.74 and 134.74 um) by three rows
(y 19.4, 59.4 and 99.4 um), 12 a rail. Counted over the die, the north and
south rows would fall on the die's edge, off every strap.

The banks draw 122.6 of release 1.0's 141.6 mW, about 17 mA a correction bank
and 13 mA an image bank. Twelve points a rail for twelve banks leave no slack:
two correction banks on one point would load it with about 34 mA, and scaling
release 1.0's 2.17% by that current gives about 4.3%, over the limit. Each
bank therefore stands on a feed point of its own.

Bank placement
~~~~~~~~~~~~~~

The eight correction banks stand upright on the eight points of the south and
north rows, flush with the core's edge: groups 0 and 1 in the north band,
groups 2 and 3 in the south band. In each group bank ``2r`` (MY, pins east) and
bank ``2r+1`` (R0, pins west) face each other across 31.7 um that holds the
group's read-modify-write logic and the banks' hold buffers, as the 30 um
areas of release 1.0 do. The four image banks stand in the middle row on its
four points, 0 flush with the west edge (MY) and 1 flush with the east edge
(R0), 2 and 3 centred on the inner columns. In the chosen arrangement
("centre") the inner two face the crossbar between them (2 MY, 3 R0), so the
read registers of all four banks meet the crossbar, the permutation units and
the lanes in the middle band. The other arrangement placed in the trial
("pairs") turns the inner two to face the edge bank of their side.

=============  ======  ==================  ====================  ==========
bank           orient  lower left (um)     feed point (um)       off point
=============  ======  ==================  ====================  ==========
correction 0   MY      10.368, 83.04       14.74, 99.40          0.5 um
correction 1   R0      50.392, 83.04       54.74, 99.40          0.5 um
correction 2   MY      90.72, 83.04        94.74, 99.40          0.5 um
correction 3   R0      130.744, 83.04      134.74, 99.40         0.5 um
correction 4   MY      10.368, 2.16        14.74, 19.40          0.5 um
correction 5   R0      50.392, 2.16        54.74, 19.40          0.5 um
correction 6   MY      90.72, 2.16         94.74, 19.40          0.5 um
correction 7   R0      130.744, 2.16       134.74, 19.40         0.5 um
image 0        MY      2.16, 49.68         14.74, 59.40          4.4 um
image 1        R0      130.592, 49.68      134.74, 59.40         4.4 um
image 2        MY      46.224, 49.68       54.74, 59.40          1.1 um
image 3        R0      86.528, 49.68       94.74, 59.40          1.1 um
=============  ======  ==================  ====================  ==========

The distance runs from the bank's centre to its point, and the floorplan check
holds it within 5 um. The edge image banks stand flush with the edge, 4.4 um
off their points, so that no strip narrower than a cell row is left behind
them.

::

                               north: tile port (M5)
       +--------------------------------------------------------------+
       |  [CB0>   group 0   <CB1]  tile port  [CB2>   group 1   <CB3] |
       |                                                              |
  west | [IB0>  decompressor  [IB2>  crossbar  <IB3]  line sums <IB1] | east
  row  |        permute             lanes             ratio buffer    | ratio,
  (M4) |                                                              | sums (M4)
       |  [CB4>   group 2   <CB5]  AHB-Lite   [CB6>   group 3   <CB7] |
       |       clk                                                    |
       +--------------------------------------------------------------+
                south: clk beside CB4, AHB-Lite and scan (M5)

Keep-outs are release 1.0's: rows stop 2.16 um from each long side of a bank
and 1.08 um from its short sides. The 8.4 um strips between the outer correction banks
and the west and east edges carry placement blockages, and their row pieces
and taps are taken out. A gap of under 10 um in front of a bank's pin face
would be left open for the read registers and hold buffers; the chosen
arrangement has none.

Pins
~~~~

Each edge keeps release 1.0's pins in release 1.0's order, spread evenly over
that edge's windows on the tracks of its layer. No pin stands behind a bank.

==========  ========================  ====  =====  ==========================================  ==========
edge        ports                     pins  layer  windows                                     mean pitch
==========  ========================  ====  =====  ==========================================  ==========
west        ``row_*``                 66    M4     11.8 um and 9.6 um above and below image    0.32 um
                                                   bank 0
east        ``ratio_*``, ``sum_*``    196   M4     the same beside image bank 1                0.11 um
north       ``tile_*``                271   M5     27.6 um between groups 0 and 1              0.10 um
south       ``hclk``, ``ahb_*``,      118   M5     27.6 um between groups 2 and 3              0.23 um
            ``scan_*``
south-west  ``clk``, ``rst_n``        2     M5     8 um beside correction bank 4's pin face
==========  ========================  ====  =====  ==========================================  ==========

The windows keep 1.08 um from the banks' corners on the west and east edges
and a pin-side halo from the banks on the north and south. The east edge is
the densest, at a little over two M4 tracks a pin. The clock pin stands in the
south-west corner, clear of every bank, and the tree's root buffer beside it.

Power grid and clock
~~~~~~~~~~~~~~~~~~~~

Release 1.0's grid is kept, layers, widths and pitches (Power grid), with the
M7 straps as the supply pins and M5 straps over the banks. On the "centre"
trial it solved to 2.41% (16.9 mV) of static drop on VDD and 2.27% on VSS
with every bank on its own point, so no pitch was changed. It takes 16.6% of
the M5 track length over the core, 46.5% of M6 and 47.6% of M7 (project
grid-track script on the same trial). The clock keeps release 1.0's
structure (south-west pin, LVT root and trunk on M6 and M7 to the centre of
the register mass, the tree builder below, leaf gates, the banks on the
register tree) over the smaller outline. The README gives the insertion and
skew of the final layout as the project's clock-tree script measures them,
port driver, gates and derate in.

Spare cells and hold
~~~~~~~~~~~~~~~~~~~~

Spare cells follow release 2.0's scheme (Integration notes, Spare cells): 44
groups of eleven cells, 484 in all (1.14% of 42,472 placed cells), on a grid
of 11.5 um, each group's scan flop in the chains, inputs tied low and
``dont_touch`` set. The settings ask for 46 groups, and the grid pitch
whose points that fit beside the banks come nearest to that count gives 44. Hold is repaired in sessions of their own that time the
fast corner alone, as sign-off times it: once after the tree on the placed
database and once after the timing ECO on the routed one.

Release 3.1: the low-power compact slice
----------------------------------------

Sixteen compact slices draw about 2.3 W in the accelerator, and a slice that
draws less lets the array fit a smaller power budget. Release 3.1 is release
3.0 with each bank clock pin behind a clock gate of its own, in release 3.0's
slot. Its sign-off name is ``projector_compact_lp``, and its power goal is at
most 120 mW on the workload at TT, 15% below release 3.0's 142.0 mW.

Power of the bank clocks
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power figure of release 3.0 splits as follows (Low-power slice
power, in the run records, gives the whole table).

=====================================  ========
part                                   mW
=====================================  ========
banks' clock pins                      56.5
banks' fixed estimates (4 and 6 mW)    64.0
banks' leakage and outputs             2.0
logic, clock tree and hold buffers     19.5
total                                  142.0
=====================================  ========

The bank views charge 1.345 pJ for every rising and every falling edge at a
clock pin, whether or not the bank is read or written, so a free-running pin
costs 2.69 pJ a cycle, 2.83 mW at 1.05 GHz. An image bank has one clock pin
and a correction bank two (``rclk`` and ``wclk``), 20 pins in all, and none
was gated. On the workload each bank is accessed in well under half of the
cycles. The project's bank activity bench counts the accesses on each pin.

====================  ========  ========  =========  =======  ========  =====  =======
pin                   forward   back      tile load  zeroing  drain     total  share
====================  ========  ========  =========  =======  ========  =====  =======
image ``clk``         5,216     0         128        0        0         5,344  42.6%
correction ``rclk``   0         5,214     0          0        128       5,342  42.5%
correction ``wclk``   0         5,214     0          128      128       5,470  43.6%
====================  ========  ========  =========  =======  ========  =====  =======

The counts are per pin over 12,557 cycles after reset, and every bank of a
kind has the same counts. A pin that runs only in those cycles saves about
1.6 mW, 32.2 mW over the 20 pins, which would take the slice to about 110 mW.

Bank gates
~~~~~~~~~~

Each bank clock pin is driven by a gate of its own, an instance of the
wrapper ``bank_clock_gate`` in the bank wrapper: ``u_clock_gate`` in
``image_bank`` and ``u_read_gate`` and ``u_write_gate`` in
``correction_bank``. The enable is the access that the bank wrapper already
decodes for that pin, chip enable for an image bank and read or write enable
for a correction bank, so the pin sees an edge exactly in the cycles in which
the macro samples an access. The enables are flops one mux and one AND gate
back, and must meet the gate's setup, which comes one gate delay before the
bank's clock edge. The test enable is ``scan_en``, as for the register gates,
so the banks see the same clocks in shift as in release 3.0. The banks hold no
reset state, so their gates are not forced on in core reset.

The gate cell is ``ICGx5``. A bank clock pin is 25 fF, about fifty flops'
clock pins, and the register gates' cell would drive it with 66 to 187 ps of
slew at TT, against sign-off's 60 ps. The wrapper's cell carries ``keep`` and
``dont_touch``, and the floorplan stage sets ``dont_touch`` on each bank gate
and its output net, so no two gates are merged, none is resized and no
repair buffers a bank pin's net. The tree leaves the bank gates out of the
leaf stage's swap and cluster placement and puts each one just outside its
bank's pin face, next to the clock pin. Each gate's clock pin is then a sink
of the tree builder, which taps it earlier by the gate's delay.

Bank gate trials
~~~~~~~~~~~~~~~~

Three placed trials confirmed the gates before routing (Low-power slice gate
trials, in the run records). Slew and bank pin arrival are at TT on the held
tree with wires estimated from placement, and insertion and skew come from
the project's clock-tree check at SS, bank pins counted.

=============================  ===============  ===============  ===============  ===========
figure                         builder, first   hand taps        builder, final   release 3.0
=============================  ===============  ===============  ===============  ===========
bank pin slew at TT            34 to 37 ps      34 to 37 ps      34 to 38 ps      18 to 23 ps
bank pins against registers    -15 to -6 ps     -28 to +16 ps    +5 to +15 ps     -6 to +3 ps
insertion / skew at SS         310 / 30 ps      300 / 59 ps      298 / 33 ps
tree buffers, levels           212, 4 to 5      154, 4 to 5      155, 4 to 5      189, 4
hold buffers after the tree    4,051            4,127            4,566            4,309
=============================  ===============  ===============  ===============  ===========

In the first trial the builder reached the gated sinks early by giving most
registers a fifth level, which raised the flow's insertion at SS from 294.5
to 325.6 ps. Hand taps, with the builder working on the registers alone and
each gate hung on the latest tree buffer that arrives a gate delay before
the registers, took 10 ps off the insertion. The only such buffers are the
third level's, 20 to 40 um from the banks, so the bank pins came 18 to 28 ps
early, skew doubled, and the north-east bank found no early buffer within
60 um. The final trial, with the gates in their wrapper and fixed from
the floorplan on, let the builder place 155 buffers and keep skew at 33 ps,
with the bank pins 5 to 15 ps late. That costs about 260 more hold buffers
than release 3.0 and was kept.

What stays
~~~~~~~~~~

* Function, ports, register map, pipeline and every latency, and the
  throughput on the same workload.
* Every target of release 3.0, with its die of 18,000 um2.
* The die, core, pins, pin order, feed points, grid and bank places and
  orientations of release 3.0's final layout, so the chip takes either slice
  in the same slot. Sign-off's frozen check holds the pins, their order and
  the outline against release 3.0's final DEF, and the project's floorplan
  check holds the bank places and the M7 straps against the same file. Cells
  and the clock tree are placed again.
* The locked bench with release 1.1's and release 2.1's bench patches.

Sources
~~~~~~~

The sources are release 3.0's with a patch of their own
(``compact_lp/rtl.patch``), which adds the gates to the two bank wrappers and
wires ``scan_en`` to them. ``rtl/``, ``tb/``, ``model/``, ``constraints/``,
``eco/``, ``grade1200/`` and ``compact/`` are not edited. Synthesis is
release 3.0's and keeps the 20 gates. It gave 39,253 cells by its own count
(release 3.0: 39,154).

Other levers
~~~~~~~~~~~~

Sign-off measured 109.2 mW on the final layout (Low-power slice power, in
the run records). The banks' fixed estimates and their remaining clock energy
make up about 88 mW of it, and the logic about 20 mW, spread over the
scatter-add, lanes, clock tree, line-sum and the rest at 3 mW or less each.
The hold buffers on the banks' inputs, about 5,000 cells, take 0.7 mW. Bank
pins clocked 6 to 15 ps early (the first gate trial) took 969 hold buffers
off, 0.16 mW, but the deeper register tree that the builder gave them left
that layout 0.29 mW higher in all. The sizing that the flow's pessimistic
extraction adds was not tried. No lever beyond the bank gates was taken
into the release layout, which meets the goal with 10.8 mW to spare.

What the figure rests on
~~~~~~~~~~~~~~~~~~~~~~~~

The saving rests on the bank views' 1.345 pJ a clock edge, which does not
depend on the chip enable, on top of the customer's estimates of 4 and 6 mW a
bank. It is sign-off's figure on these views, a model's figure, and not a
measured saving of the array.

Tests
~~~~~

A stuck-on enable changes no output, so the locked bench cannot catch it. The
bank activity bench runs the workload on the RTL and on the final netlist,
counts each bank clock pin's rising edges against the cycles in which that
bank is accessed on that clock, and fails on any pin that differs, in count
or in any single cycle. Release 3.0's netlist fails it on all 20 pins, and the
RTL with the correction banks' read enables tied on fails on the eight read
pins.

AHB-Lite mend
-------------

Two faults of ``ahb_regs`` were present in every release up to 3.1. Releases
2.1 and 3.1, the delivered ones, are mended in their sources and their
layouts. Releases 1.0, 1.1, 2.0 and 3.0 keep both faults. They are still
built and run through sign-off, and are not signed off: the locked bench's
``review`` run fails, coverage and mutants, which need every run to pass,
are not measured, the netlist simulation fails its ``review`` items, and the
fault check cannot judge the two planted faults that the ``review`` run
judges (verification plan, Planted faults). All six items are listed as
open, so their sign-off ends with SIGNOFF OPEN, as the whole sign-off of
each on commit b6dd454 did (record AHB-Lite mend, Sign-off of the unmended
releases).

.. list-table::
   :header-rows: 1
   :widths: 22 34 26 18

   * - fault
     - failing case
     - mend
     - test
   * - ``update_pending`` missed a zero-wait write's data phase
     - A single ``CTRL`` or map write with no core access outstanding,
       followed back to back by a ``STATUS`` read, read ``update_pending`` as
       0, and a read one cycle later as 1. The bit was ``request_h`` and
       ``held_write``, and the request rises only at the end of the write's
       data phase, which is the cycle in which the read's data is loaded.
     - ``update_pending`` also holds while ``start_write`` is high, so the
       write counts as pending from its data phase.
     - locked bench, ``review`` run
   * - the core reset's assertion reached the AHB-Lite side unsynchronized
     - Both flops of ``u_hclk_core_reset`` were cleared asynchronously, so
       ``core_rst_h_n`` fell at any moment against ``hclk``. The state,
       ready, response, read-data and request flops take it through paths of
       different delays, and an edge could see it at some of them only: a
       one-cycle ERROR, a waiting read or write ending OKAY (the write
       dropped), or part of ``hrdata_q`` loaded from the core.
     - The second flop takes the reset from the first at an ``hclk`` edge
       (``reset_sync`` with ``CLOCKED_ASSERTION``), so ``core_rst_h_n`` is a
       flop output on both edges and every flop of the AHB-Lite side sees the
       assertion at one edge. ``read_data`` reloads only while
       ``core_rst_n`` is high, since the AHB-Lite side may still load it
       after the core side has taken the reset.
     - sign-off's crossing check

``core_rst_h_n`` now falls at the first ``hclk`` edge after ``rst_n`` falls,
or at the second when ``rst_n`` falls within the second flop's setup window,
and the AHB-Lite side acts on it from the next edge. An access that completes
at or before then ends normally, a read with the data that the core read before its
reset, and a core-register write taken before then gets OKAY and is dropped
with the other pending writes. The release through the synchronizer is
unchanged.

The assertion is synchronized by one flop. Its fan-out in the AHB-Lite logic
is short, so it has about 2.4 ns of the 2857 ps period to settle, and a
second flop would move the release past the third ``hclk`` edge that the
interface gives.

The ``clk`` side keeps its asynchronous assertion. Its flops take
``core_rst_n`` as a synchronous reset, so they may split at the first ``clk``
edge after ``rst_n`` falls, and all are cleared at the next. Only the
acknowledge and the read data leave that side. A split acknowledge reaches
the AHB-Lite side after that side has taken the reset, and ``read_data`` is
not reloaded in reset, so neither carries the split across.

Sources and layouts
~~~~~~~~~~~~~~~~~~~

One patch (``eco/ahbfix/rtl.patch``) carries both mends. It applies on top of
release 3.1's sources and on top of release 2.1's, in which ``ahb_regs``,
``reset_sync`` and the synchronizer's instance are alike. ``rtl/`` and
``grade1200/`` are not edited, so make still rebuilds the unmended releases.

* Release 3.1 is laid out anew from its sources with the patch, with its own
  flow and settings. The second flop of ``u_hclk_core_reset`` becomes a plain
  flop and stays out of the chains, which are unchanged.
* Release 2.1 gets a second metal-only edit (``eco/ahbfix/eco.tcl``) on the
  database of its first. A spare ``AO22x1`` next to the ``STATUS`` gate forms
  ``update_pending`` from ``request_h``, ``held_write``, and the start and
  its write term that ``held_write``'s enable selects (their AND is
  ``start_write``), and the ``STATUS`` product takes it on both of its pins.
  A second ``AO22x1`` puts the state decode of ``read_data``'s load through
  ``core_rst_n``. The second flop's ``RESETN`` moves from ``rst_n`` to the
  tie-high net of its ``SETN``, and the cell stays a ``DFFASRHQNx1`` with
  its clear tied off. Twelve nets are routed again, off the held M7, and no
  cell is added, moved or resized.

Tests
~~~~~

* The locked bench's ``review`` run reads ``STATUS`` back to back after a
  single ``CTRL`` and a single ``DIAG_MAP0`` write. It fails on the unmended
  releases, which list it as open, and passes on releases 2.1 and 3.1.
* The crossing check's ``reset`` entry for ``rst_n`` names the three flops
  that ``rst_n`` clears (``u_core_reset``'s two and ``u_hclk_core_reset``'s
  first). On an unmended layout the check finds ``rst_n`` reaching
  ``u_hclk_core_reset.stage2`` as well and fails. The unmended releases keep
  their entry without the list, with a reason that names the fault.
* Planted faults: the pending bit's mend undone in the RTL (bench),
  the clear put back in the RTL of release 3.1 and rebuilt to placement
  (crossings), and the edit of release 2.1 without its reset move
  (crossings), its read-data gate or its ``STATUS`` rewiring
  (equivalence).
