Verification plan
=================

The testbench checks the ``projector`` block at its ports against a reference
model. Both were written from the specification and the interface description,
not from the RTL. The bench runs in Verilator (``--binary --timing``) and in the
four-state simulator, and sign-off runs it on the RTL, on the netlists and on
mutants. Every run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog
ends a run that hangs.

Reference model
---------------

``model/projector_model.sv`` is a SystemVerilog package that the bench calls
directly, so one model serves every run and every simulator. It holds:

* the geometry: a 14 x 14 x 7 tile with in-plane centres at +-0.5 to +-6.5 and
  slices z = -3 to 3, the symmetries R (x, y, z) -> (-y, x, z),
  F (x, y, z) -> (x, -y, z) and the mirror z -> -z, and the base wedge
  (x > 0, 0 < y <= x, z >= 0) numbered as word = 28 z + k, with k running over
  the wedge by x and then y. Words 112 to 127 hold no voxel.
* the voxel of every slot, Mirror^zb R^r F^f (base(w)), and the replica rule of
  the interface description.
* the alias rule as the map bits state it. At the start of every run the
  model checks that the replica rule equals the symmetry applied to the
  voxel, and that the alias rule with geometric map bits joins exactly the
  slots that hold one voxel.
* the row coding (header, short and long codes, count 0 as 256), used both to
  decode the workload file and to encode directed rows.
* the image and correction banks, with a flag for contents that are unknown
  (after power-up, or for words that a row cut by ``rst_n`` was writing). The
  forward pass, the back pass with alias combine and saturation, and tile reads
  and writes, with a correction read clearing its beat.
* from release 1.1, the count of clipped correction writes. Each back entry
  makes one write, which counts once when any of its sixteen sums exceeded
  2^32 - 1, and a core reset clears the count with the maps.

The workload generator ``tests/cases/gen_workload.py`` carries a second,
independent model. It traces every replica of a line through the tile itself
and accumulates corrections per voxel, not per slot. The workload run compares
the package's line sums and final corrections with the generator's files
before it compares either with the design, so the two models check each other.

Bench
-----

``tb/projector_tb.sv`` drives every input on the falling edge of its clock
and reads the outputs there. Every output comes from a flop, so what the bench
sees at the falling edge holds until the rising edge that completes the
handshake. This keeps the bench free of races on RTL and on zero-delay
netlists. The bench is the only AHB-Lite master, pipelines address and data
phases, and ties ``ahb_hready`` to ``ahb_hreadyout``.

Checks made in every cycle once the first reset has acted:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - check
   * - ``row_ready``, ``ratio_ready``, ``tile_req_ready``
     - known, low from the first ``clk`` edge of ``rst_n`` low until its
       release, and each seen high by the fourth ``clk`` edge after the
       release (by the second with ``scan_mode`` high)
   * - ``sum_valid``, ``tile_rsp_valid``
     - known, low in core reset, never high with nothing outstanding, held
       with unchanged data until taken
   * - ``sum_data``
     - equal to the model on every beat taken, in row order
   * - ``tile_rsp_rdata``
     - equal to the model on every response taken, in request order, unless
       the model marks the beat unknown
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - known, high and OKAY during ``ahb_hresetn`` and whenever no transfer is
       in its data phase, and an ERROR always takes its two cycles
   * - ``ahb_hrdata``
     - equal to the register model on every OKAY read

Back rows answer on no port, so the bench follows the host rule: it polls
``ROWS`` until every row has been counted before it drains, and polls
``STATUS.update_pending`` after map writes before it sends rows that depend on
them. ``ROWS`` and ``ENTRIES`` are compared with the number of rows and entries
sent, and every ``ROWS`` poll must lie between the previous poll and the
number of rows sent.

Release 1.1's change to the bench and the model is kept as a patch,
``eco/clips/bench.patch``, which is applied with the RTL patch to a copy, so
the release 1.0 bench stays as it is. The patched bench reads ``CLIPS`` after
every ``ROWS`` poll. ``CLIPS`` moves while it is read, as ``ROWS`` does, so a
read taken with rows in flight must lie between the previous ``CLIPS`` read
since the last core reset and the model's count for the rows sent. Once
``ROWS`` has counted every row, ``CLIPS`` must equal the model's count. Every
run also reads ``CLIPS`` at power-up and wherever it checks the other
counters, which includes the core resets of ``resets`` and ``review``.
``limits`` moves 0x14 from its unmapped addresses to its read-only writes, and
the AHB-Lite master counts the cycles in which each data phase is held, so
that a transfer can be checked for wait states.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - run
     - what it checks
     - review findings
   * - ``+test=workload``
     - Power-up with both resets, maps and enable over AHB-Lite, the image
       and zeroed corrections over the tile port. The whole workload as a
       forward pass, then as a back pass, then a drain of all 512 correction
       beats. Prints both throughput figures. This is also the activity run
       for power.
     - R3
   * - ``+test=resets``
     - ``rst_n`` alone 60 cycles into a 200-entry back row. During the reset,
       STATUS shows ``core_in_reset`` and core registers answer ERROR. A back
       row, ratios and tile reads wait at the ports from the release. The
       image is kept, corrections outside the cut row's words are kept, and
       CTRL, maps and counters read 0. The held row runs once the host
       restores maps and enable. Then ``ahb_hresetn`` alone during forward and
       back traffic with a ``ROWS`` read waiting, followed by a write and a
       read in the first cycle after the release. Maps and enable are
       unchanged, and the traffic completes correctly. Between the two,
       ``rst_n`` alone while an AHB-Lite access waits for the core, in three
       cases: a map write behind a write that an open row holds, a read
       behind such a write, and a read waiting for its acknowledge. The
       waiting access must end with ERROR, and a STATUS read at the fourth
       ``hclk`` edge after the release must return 0, so the held write was
       dropped. Then ``rst_n`` in a stream of 48 image and correction writes,
       after which every beat outside the stream must read back unchanged.
       Last, a core reset with ``scan_mode`` high, released just
       after an ``hclk`` edge. STATUS read at the next edge must show the
       core out of reset, and the readies must rise by the second ``clk``
       edge, because ``scan_mode`` bypasses both reset synchronizers.
     - R5, R6, S4
   * - ``+test=hazards``
     - R1: single forward and back rows alternating on one word (four words,
       including doubly aliased ones). R2: back rows sharing a word across the
       boundary, with the second row's ratios held for 0 to 23 cycles, and a
       200-cycle starvation that must raise ``STALLS``, which must not move
       while idle. During the starvation ``ROWS`` must not count the waiting
       row, and a drain of its word must pass it. R3: five fixed patterns of
       long and short rows, each of which must issue with no bubble, and 40
       rows in runs of up to eight short rows of both passes. R4: a tile request and a header in one cycle
       at idle, for both passes (the tile goes first), and a tile write or
       drain during a 120-entry row, served at the next row boundary.
     - R1, R2, R3, R4
   * - ``+test=limits``
     - 400 cycles of back-pressure on the sum port, with a drain that must be
       served while forward rows wait for a free sum set, and on the tile
       response port. Reads added with responses held until the tile port
       stops taking them, then a back row that must not run (``ROWS``) until
       responses are taken again. Rows of 1, 255 and 256 entries, a 256-entry
       row of short codes, masks of all zeros, all ones and random, with
       random stalls on every port. Saturation on plain and aliased words, including a sum that ends
       at exactly 2^32 - 1. Diagonal, mid-plane and doubly aliased words with
       geometric maps, then with map bits on other words. A correction beat
       read twice in a row (the second read returns zero), and a write then
       read of one beat. A map write while a 256-entry row runs, with
       ``update_pending`` set until the row ends. A map write and two tile
       writes that wait for one row boundary, with a read-only write and a
       STATUS read that must complete while the row is held, then rows on a
       doubly aliased word that must see all three. 300 reads and writes of
       five beats (three correction, two image) with random request gaps
       and response stalls. ERROR for unmapped addresses
       and every wrong size, RO writes and writes without ``ahb_hsel``
       ignored, the unmapped tile range, and no issue with the enable clear.
     - M1, M3, M6, M8
   * - ``+test=review``
     - The four cases of the second review, each as a directed test, and a
       ``STATUS`` read in the data phase of a single write (below).
     - S1 to S4
   * - ``+test=random +seed=N``
     - Six epochs of 30 rows of both passes on one to six words, with random
       counts, masks, valid gaps and ready stalls, tile writes and map writes
       between epochs.
     - R1, R2
   * - ``+test=clips``
     - Release 1.1 only. ``CLIPS`` at 0x14: its bus answers, the writes that
       count and those that never do, the same-word forward, reads that meet
       a clipped write, and both resets (cases below).
     -

The second review's cases:

1. Back row B (three entries) is accepted behind a 150-entry back row. The
   host waits for ``ROWS`` and then drains, and B's share must be in the
   drained words. A second variant drains at once, which the interface allows
   to pass B. The first read must return the word with or without B's share,
   and a later drain returns the rest.
2. Eight map writes back to back, then a STATUS read in the same burst, which
   must show ``update_pending``. The host waits for it to clear, and a back
   row on diagonal and mid-plane words must use the new maps.
3. ``ahb_hresetn`` while a ``ROWS`` read waits for the core. The first write
   and read after the release return their own data. A map write whose
   handshake is still running at the reset is applied once. A write still in
   its wait states at the reset may land or not, and the bench takes the
   readback as the outcome. A back row over the touched words checks that the
   readback is the map in force. A CTRL read is then cut by an
   ``ahb_hresetn`` of one and of two ``hclk`` cycles, sampled first at each
   of the six ``hclk`` edges that follow the raising of its request, and a
   read of ``MID_MAP0`` in the first cycle after each release must return
   ``MID_MAP0``. Last, ``ahb_hresetn``
   is pulsed while a map write waits for an open row. STATUS read in the first
   cycle after the release must still show ``update_pending``, a CTRL read
   behind it must wait and return CTRL, and the write must be applied once the
   row ends.
4. ``rst_n`` alone clears CTRL, the maps and the counters. A back row with only
   the enable rewritten runs without alias combine, and after the maps are
   rewritten, with it.
5. A single ``CTRL`` write and a single ``DIAG_MAP0`` write, each 40 ``hclk``
   cycles after the last core access, and each followed back to back by a
   ``STATUS`` read, which must show ``update_pending``. Releases 1.0, 1.1,
   2.0 and 3.0 fail it (specification, AHB-Lite mend).

The ``clips`` run saturates words by tile writes of 2^32 - 1 and gives its
directed rows ratios of 1000, so each case knows the count that it expects
before the model is asked. Its cases:

1. Bus answers outside core reset. A ``CLIPS`` read gets wait states and
   returns 0. A write is OKAY with no wait state, STATUS then reads 0 and
   ``CLIPS`` is unchanged. Reads and writes of 0x15 to 0x17, 0x18 and 0x1C,
   and ``CLIPS`` transfers of byte and double-word size, end with ERROR.
2. Writes that never count: tile writes of 2^32 - 1 to two plain words and
   to words 0 and 2 (diagonal and mid-plane), forward rows over them, and
   drains of saturated beats. Zero addends to saturated words, by weight 0,
   by masking every replica and by zero ratios, with entries on one word in
   consecutive cycles. A sum that ends at exactly 2^32 - 1.
3. Writes that count once: a clip in one slot, in all sixteen, and on the
   aliased words, and the add that follows a sum of exactly 2^32 - 1. Forward
   rows behind a clipped write reach the write stage with its clip flags
   still set, and must add nothing.
4. Same-word forward. Two entries on one word whose adds clip only together
   are placed 1 to 5 issue cycles apart, so the second clips on the sum
   forwarded from each of the three older stages, and at 4 and 5 on the
   bank's value. Four entries back to back on the word (the third adds zero
   to the forwarded 2^32 - 1, the fourth clips again), and the pair split
   across a row boundary with the ratio sets queued, so that no gap parts
   them.
5. 48 random back rows of 1 to 12 entries, with random ratios and masks, on
   five words filled near 2^32 - 1, with geometric maps and then with changed
   map bits. The model judges every write.
6. A read in the cycle of a clipped write. A one-entry clipping row is sent
   0 to 39 ``clk`` cycles after a fixed ``hclk`` edge and a ``CLIPS`` read
   starts eight ``hclk`` cycles after it. Each read must return the count
   before or after the row's write, a later row may only move the outcome to
   the count before, and both outcomes must be seen. Then a 200-entry row
   clips in every cycle while ``CLIPS`` is read back to back, each read
   between bounds and at least one strictly inside the stream.
7. A ``CLIPS`` write, a STATUS read and a ``CLIPS`` read behind a map write
   held by an open row. The write answers with no wait state, STATUS shows
   ``update_pending``, and the read waits for the map write and returns the
   count.
8. ``ahb_hresetn`` alone while a ``CLIPS`` read waits, cut at each of the six
   ``hclk`` edges after its request, and ``CLIPS`` and ``MID_MAP0`` read from
   the first cycle after the release, which return the kept count and
   ``MID_MAP0``. Then the same cut during a 120-entry row that clips in every
   entry. The read after the release must lie between bounds, and the drain
   must count all 120.
9. ``rst_n`` while a ``CLIPS`` read waits behind a held map write and while it
   waits for its acknowledge, as in ``resets``. Both end with ERROR.
10. ``rst_n`` 6, 10, 12, 14, 16 and 40 cycles after the header of a 64-entry
    row that clips in every entry, each after one counted clipped write.
    During the reset a ``CLIPS`` read and write and a read of 0x18 end with
    ERROR, and after it ``CLIPS`` and ``ROWS`` read 0.
11. ``rst_n`` released just after an ``hclk`` edge. A STATUS read at the next
    edge shows ``core_in_reset``, and after a second such reset a ``CLIPS``
    read at that edge ends with ERROR. ``CLIPS`` then reads 0 and counts two
    new clipped writes from 0.

Where requests meet
-------------------

Every case in which two requests or events meet on one beat, word, bank, port
or register has its outcome in the interface description, in the section
named below, and a run that checks it.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - meeting
     - outcome in
     - checked by
   * - tile request taken while rows are accepted or issuing
     - Where requests meet
     - ``hazards`` (R4 during a 120-entry row), ``review`` (case 1)
   * - tile request and row header taken at one edge by an idle engine
     - Where requests meet
     - ``hazards`` (R4 at idle, both passes)
   * - tile request and a back row accepted but waiting for its ratio set
     - Where requests meet (accepted rows are passed)
     - ``hazards`` (drain during the starvation)
   * - tile request and forward rows waiting for a free sum set
     - Where requests meet (accepted rows are passed)
     - ``limits`` (drain under sum back-pressure)
   * - tile reads whose responses are not taken, and a row sent behind them
     - Cycle behaviour
     - ``limits`` (row held while the port is full)
   * - two tile requests on one beat, at any spacing (read after write, a
       second read while the first read's clear is in flight, write after
       read)
     - Cycle behaviour, Where requests meet
     - ``limits`` (reads twice in a row, write then read, random mix with
       gaps)
   * - back entries on one correction word, within a row or across rows
       (read-modify-write and same-word forward)
     - Where requests meet
     - ``hazards`` (R1, R2), ``workload``, ``random``
   * - forward and back rows on one word
     - Where requests meet
     - ``hazards`` (R1)
   * - replicas of one entry on aliased slots
     - Where requests meet
     - ``workload``, ``limits``, ``review`` (cases 2 and 4)
   * - map or ``CTRL`` write with rows in flight
     - Where requests meet
     - ``limits``, ``review`` (case 2)
   * - core-register write and tile request pending at one row boundary
     - Where requests meet
     - ``limits``
   * - ratio sets and back rows
     - Where requests meet
     - every run with back rows, ``hazards`` (R2)
   * - core-register read after a write to the same register
     - Where requests meet, Transfers
     - ``resets`` (``DIAG_MAP3`` after the AHB-Lite reset)
   * - core-register access while another is outstanding
     - Transfers
     - ``review`` (cases 2 and 3)
   * - STATUS read or read-only write while a core access is outstanding
     - Transfers
     - ``review`` (case 2), ``limits``
   * - STATUS read in the data phase of a single core-register write
     - Transfers
     - ``review`` (case 5)
   * - counter read while the counter moves
     - Counters
     - every ``ROWS`` poll and, from release 1.1, the ``CLIPS`` read after
       it, ``clips`` (case 6)
   * - ``rst_n`` while an AHB-Lite access waits for the core
     - Resets
     - ``resets`` (three cases)
   * - ``ahb_hresetn`` while a core read is outstanding, and the next access
     - Resets
     - ``resets``, ``review`` (case 3)
   * - ``ahb_hresetn`` while a core write is pending
     - Resets
     - ``review`` (case 3)
   * - ``rst_n`` during a row
     - Resets
     - ``resets``
   * - ``rst_n`` during a stream of tile writes
     - Resets
     - ``resets``
   * - a beat or transfer in the first cycle after each reset
     - Resets
     - ``resets``, ``review`` (case 3)
   * - ``CLIPS`` read that the core answers in the cycle of a clipped write
     - Where requests meet, Counters
     - ``clips`` (case 6)
   * - clipped write on a word whose operand comes from the same-word
       forward
     - Where requests meet
     - ``clips`` (cases 4 and 5)
   * - ``rst_n`` while a clipped write is in the scatter-add stages
     - Where requests meet, Resets
     - ``clips`` (case 10)
   * - ``CLIPS`` read at the first ``hclk`` edge after ``rst_n`` rises
     - Where requests meet
     - ``clips`` (case 11)
   * - ``ahb_hresetn`` alone while a ``CLIPS`` read waits, then a ``CLIPS``
       read in the first cycle after the release
     - Where requests meet, Resets
     - ``clips`` (case 8)
   * - ``rst_n`` while a ``CLIPS`` read waits for the core
     - Resets
     - ``clips`` (case 9)
   * - ``CLIPS`` write while a core write waits for a row boundary
     - Transfers
     - ``clips`` (case 7)

Workload
--------

The workload is the set of symmetry-unique lines of response of a small
cylindrical scanner, traced through the tile. The scanner has 24 detectors per
ring on a radius of 16 voxel units, at angles (k + 0.5) x 15 degrees, and seven
rings at z = -3 to 3. This set of detectors maps onto itself under all sixteen
symmetries. Every pair of detectors at different angles is folded to one
representative per symmetry orbit. Each line is traced by Siddon's method, and
each voxel's chord length becomes a weight of round(147 x length), so the
cube diagonal gives 255. Every entry is the canonical (lowest) slot of its
voxel. A replica whose voxel and weight set equals that of a lower replica is
masked. All 353 lines that cross the tile are kept, in a random order (seed 7)
with the longest row last. The generator checks every replica against a
direct trace of the transformed line, and the largest weight difference is 0.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - rows, entries, beats
     - 353, 5214, 2267
   * - mean entries per row
     - 14.8
   * - short codes, long codes
     - 3282, 1932
   * - rows with a mask
     - 97
   * - mid-plane lines, lines through the axis, diagonal lines
     - 17, 48, 12
   * - rows with a voxel in an aliased word
     - 340
   * - longest run of rows of 1 to 3 entries
     - 2

Row-length histogram:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - entries
     - rows
   * - 1
     - 10
   * - 2
     - 6
   * - 3
     - 0
   * - 4 to 7
     - 50
   * - 8 to 15
     - 102
   * - 16 to 23
     - 154
   * - 24 to 31
     - 31
   * - 32 or more
     - 0

The generator writes the rows, ratios (16-bit, from 0x0800 to 0x1FFF), image,
maps, expected line sums and expected corrections into ``tests/cases/``. It
is run from the repository root as ``python3 tests/cases/gen_workload.py``.

Throughput measurement
----------------------

Issue cannot be seen at the ports, so the bench calibrates it. At an idle
engine it sends a forward row of one entry, with the entry's beat right behind
the header, and measures L, the cycles from the header's handshake to the
first sum beat's handshake. For that row the first and the last issue are the
same cycle, so L is the header-to-issue latency plus the issue-to-sum latency.
Both are fixed, because an entry never stalls after issue.

* Forward pass. The row stream is offered without gaps from an idle engine
  and ``sum_ready`` stays high. With H the cycle of the first header's
  handshake and S the cycle of the last row's first sum beat, the issue window
  is S - H - L + 1. The last row has 28 entries, so its sum set never waits
  behind the sets of earlier rows.
* Back pass. The whole ratio stream is offered 40 cycles before the first
  header, so the first ratio set is ready when that header arrives, and
  ``ratio_valid`` stays high. A forward row of one entry follows the last back
  row. It issues no earlier than the cycle after the last back entry, so with
  S the cycle of its first sum beat the issue window is at most S - H - L.
  Any gap before it counts against the design.

The figure is the number of entries divided by the window. The hazards run
uses the same calibration to require a window equal to the entry count for its
fixed short-row patterns.

Results
-------

Figures from ``signoff run signoff/projector.toml --only design,bench,coverage``
on the RTL with five beats of row read-ahead and five line-sum sets. Verilator
and the four-state simulator agree on every run. The seven runs take 0.67 s
of wall time together in Verilator.

The checks added for the planted faults and the meeting cases (the ``ROWS``
poll rule, the drains and held rows in ``hazards`` and ``limits``, and the
AHB-Lite reset cases of ``review``, the tile-write stream cut in ``resets``)
were run afterwards with ``signoff run signoff/projector.toml --only bench``,
where all seven runs passed (0.39 s of simulation), and in the four-state
simulator, where they passed under simulator seeds 1 to 16 (``resets``), 2 to
16 (``hazards``, ``limits``, ``review``) and 8 to 16 (``workload``). Whole
sign-off run 5 (commit 9708b57) then ran coverage and mutants on that bench,
with 99.4% of lines and 99.3% of branches covered, and 30 of 30 and 18 of 20
mutants caught on the default draw (survivors 104 and 109, as below).

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - run
     - result
     - notes
   * - ``+test=workload``
     - pass
     - forward 1.0 (5214 entries), back 1.0, L = 12 cycles
   * - ``+test=resets``
     - pass
     -
   * - ``+test=hazards``
     - pass
     -
   * - ``+test=limits``
     - pass
     -
   * - ``+test=review``
     - pass
     -
   * - ``+test=random``, seeds 1 and 2
     - pass
     -

The first RTL had four beats of read-ahead and four line-sum sets. It issued
the workload's forward pass at 0.9996 (5214 entries over 5216 cycles), with
one bubble after rows 34 to 36 (6, 1 and 2 entries) and one after rows 120 to
122 (4, 1 and 4 entries), and the hazards run failed short-row pattern 4 (rows
of 20, 1, 1 and 20 entries with long codes: 42 entries over 43 cycles). Five
beats of read-ahead alone cured the pattern but not the workload, and a fifth
line-sum set alone cured the workload but not the pattern, so both went in.
``+verbose`` on the workload run prints each forward row's lag behind a
gap-free issue, which shows where a bubble enters.

Coverage
~~~~~~~~

Line and branch coverage over all seven runs, from the same command.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bench
     - lines
     - branches
   * - before the reset cases of the AHB-Lite wait states and ``scan_mode``
     - 98.2% (503 of 512)
     - 97.9% (274 of 280)
   * - with them
     - 99.4% (509 of 512)
     - 99.3% (278 of 280)

The bench before these cases never reset the core while an AHB-Lite access waited, so the
three ``core_in_reset`` arms of the wait states in ``ahb_regs`` were not
reached, and it held ``scan_mode`` low throughout. The two points left
cannot be reached by any input:

* the ``default`` item of ``read_select`` in ``ahb_regs``. A core handshake
  starts only for ``CTRL``, a counter or a map word, because every other
  address is answered at its address phase.
* the item ``3'b001`` of the record packing in ``row_decompressor``. One of
  units 1 and 2 always starts a code, and it has room in the row whenever
  unit 3 has.

Mutants
~~~~~~~

``signoff run signoff/projector.toml --only mutants``, on the default draw and
on ``--seed 2``. The bars are 26 of 30 over all modules and 14 of 20 in
control logic.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 14 28

   * - draw
     - bench
     - all
     - control
     - survivors
   * - default
     - before the reset cases
     - 29 of 30
     - 18 of 20
     - 9, 104, 109
   * - default
     - with them
     - 30 of 30
     - 18 of 20
     - 104, 109
   * - seed 2
     - before the reset cases
     - 28 of 30
     - 20 of 20
     - 5, 14
   * - seed 2
     - with them
     - 29 of 30
     - 20 of 20
     - 5

Survivors and what answered them:

* Mutant 9 of the default draw, ``rst_n`` stuck at 0 in the ``scan_mode`` arm of
  ``u_core_reset``. The bench never raised ``scan_mode``. The core reset with
  ``scan_mode`` high in ``+test=resets`` catches it, because the readies do
  not rise by the second ``clk`` edge.
* Mutant 14 of seed 2, ``scan_mode`` stuck at 0 in ``u_hclk_core_reset``. Caught by
  the STATUS read at the first ``hclk`` edge after that release.
* Mutant 104 of the default draw, ``|valid[4:1]`` stuck at 1 in the lane clock enable. The lane
  clock then runs in every cycle. The registers behind it hold stage data that
  only valid entries use, and every valid entry has the clock already, so no
  output can change. Two assertions in ``pass_control`` now check that each
  gate closes one cycle after its stages empty (``lanes_idle_gated`` and
  ``scatter_idle_gated``), and every bench run passes them on the RTL.
  ``make check-gate-assertions-bad`` holds the lane gate open and sees the
  lane assertion fail in ``+test=workload``. Sign-off draws its mutants on an
  elaborated netlist that carries no assertion, so the mutant still survives
  there.
* Mutant 109 of the default draw, the ``3'd0`` item of ``room_for`` stuck at 0 where it decides
  ``in_row3``. The rank of unit 3 is never 0, because unit 1 starts a code
  whenever unit 0 does not. No output can change.
* Mutant 5 of seed 2, ``clk`` inverted at the clock gate of ratio slot 15. The slot
  then loads its beat at the falling edge before the rising edge at which it
  would load. Nothing reads the slot in that half cycle, because a set is
  moved to the stage-4 vector at least three cycles after its last beat, and
  a slot is written again only after its set has retired. No output can
  change.

The three that remain change no output, so no test can catch them. The
prover did not settle them within its time.

Gate level
~~~~~~~~~~

``signoff run signoff/projector.toml --only gatesim`` ran all seven runs on
the synthesized netlist and on the netlist of the layout DEF present at the
time, each from three random starts and from all ones. All 56 simulations passed. No ready, valid or AHB-Lite response was
unknown after reset, and every beat, response and register read that the
bench compares matched the model, as on the RTL. The cells have no delay here,
so this checks function and not timing.

Planted faults
~~~~~~~~~~~~~~

``signoff run signoff/projector.toml --only faults`` plants each fault of the
configuration in a copy of the project and its build. The design's own
hazards are patches in ``tests/faults/``, each of which must fail the bench
run named. The project's own checks are run as make runs them, on a copy in
which one input or built file is damaged, and must print the line given. Each
built prerequisite is given to make with ``-o``, so that a script newer than a
database never starts the layout flow in the copy.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - fault
     - what it breaks
     - caught by
   * - ``forward_without_compare``
     - the word compare of the same-word forward (R2)
     - ``hazards``, and every other run
   * - ``alias_combine_one_slot``
     - the diagonal combine of the reflected slot
     - ``limits``, and every other run
   * - ``tile_request_no_issue_stop``
     - the issue stop for a pending tile request (R4, M7)
     - ``hazards`` (R4 during a row)
   * - ``rows_at_acceptance``
     - ``ROWS`` counts a back row when its header is taken (S1)
     - ``hazards``, ``resets`` and ``limits``
   * - ``map_write_no_wait``
     - the wait states of a core write behind another (S2)
     - ``review``, and every other run
   * - ``request_cleared_by_bus_reset``
     - the request flop is cleared by ``ahb_hresetn`` (S3)
     - ``review`` (pending map write at the AHB-Lite reset)
   * - ``floorplan_bank_turned``
     - correction bank 2 turned to R0 in the placed DEF
     - floorplan check
   * - ``gds_upper_metal``
     - an M8 strap drawn into the GDS
     - GDS layer check
   * - ``scan_chain_broken``
     - chain 5 takes its scan input from chain 6
     - scan shift simulation
   * - ``reset_dropped``
     - the reset of ``sum_valid`` removed from the RTL
     - four-state reset check
   * - ``slvt_forced``
     - simple gates of the routed netlist moved to SLVT
     - SLVT share check
   * - ``clock_tree_missing``
     - the placed database in place of the clock-tree one
     - clock insertion and skew check
   * - ``grid_stripped``
     - the supply nets removed from the routed DEF
     - grid track check
   * - ``feed_strap_moved``
     - one VDD strap moved by 0.54 um in the floorplan DEF
     - feed points check
   * - ``view_pin_moved``
     - ``row_valid`` moved to the east edge of the block LEF
     - LEF read-back check

The first 13 were caught in 177 s of wall time, on the bench of commit 6e60fd9 and
the routed layout then in the build folder. All 15 were caught in 170 s by
``signoff run --only faults`` on the layout of commit 598a203. An earlier run on the bench of
commit 377c9ce, with the build folder padded past 3 GB so that the copies
carry only the large built files that each fault lists under ``needs``,
caught all 13 in 158 s. Before the
review run's case of an AHB-Lite reset with a map write pending, no bench run
failed on ``request_cleared_by_bus_reset``. Before the ``ROWS`` read during the ratio
starvation, only ``resets`` failed on ``rows_at_acceptance``.

On releases 1.0, 1.1, 2.0 and 3.0, which keep the AHB-Lite faults
(specification, AHB-Lite mend), the ``review`` run fails without any planted
fault, so the fault check cannot judge ``map_write_no_wait`` and
``request_cleared_by_bus_reset`` by it. The pending list names both for each
of these releases, so the fault check ends open on them, with every other
planted fault caught, and their sign-off ends with SIGNOFF OPEN (record
AHB-Lite mend, Sign-off of the unmended releases). There
``map_write_no_wait`` still fails the ``workload`` run, which the check does
not judge.

``tests/faults/gate_enable_not_forced.patch`` leaves the scatter-add clock
gate unforced during core reset (R6). It is not in the configuration, because
no check can catch it. No register behind any clock gate of the RTL has a
reset, and each is loaded before it is read, so the forced enable changes no
output. The four-state reset check passed with the enable of each of the six
kinds of gate unforced in turn (lanes, scatter-add, line-sum sets, ratio
slots, ratio vector and tile port), and the seven bench runs passed with the
scatter-add gate unforced. The forced enable matters again only if a register
with a reset is placed behind a gate.

Release 1.1
~~~~~~~~~~~

The patched bench was run on the patched RTL in the four-state simulator (four
threads, each run compiling the sources itself) and in Verilator. Every run
passed in both. The ``clips`` run takes 12 to 13 us of simulated time, well
inside the bench's watchdog of 30 us.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - run
     - result
     - four-state simulator
     - Verilator (after a 19 min build)
   * - ``+test=workload``
     - pass
     - 0.7 s
     - 0.13 s
   * - ``+test=resets``
     - pass
     - 0.6 s
     - 0.05 s
   * - ``+test=hazards``
     - pass
     - 0.7 s
     - 0.06 s
   * - ``+test=limits``
     - pass
     - 0.8 s
     - 0.08 s
   * - ``+test=review``
     - pass
     - 0.6 s
     - 0.05 s
   * - ``+test=random``, seeds 1 and 2
     - pass
     - 0.8 s and 0.9 s
     - 0.05 s and 0.04 s
   * - ``+test=clips``
     - pass
     - 1.0 s
     - 0.06 s

``clips`` also passed under simulator seeds 1 to 16, and ``resets``,
``hazards``, ``limits``, ``review`` and ``workload`` under seeds 2 to 5.
The workload figures are unchanged (forward 1.0, back 1.0, L = 12 cycles).
The release 1.0 bench on the patched RTL passes every run but ``limits``,
which fails on its two transfers to 0x14, because it expects ERROR there.

In case 6 the read held the row's write up to an offset of 18 ``clk``
cycles and not from 19. A probe of the RTL's internal signals, which is not
part of the bench, showed that at offset 19 the core answered the read in the
write cycle itself and returned the count without the write. The same probe
showed the second entry of case 4 taking its operand from each of the three
forwarding stages and then from the bank, and five of the six resets of
case 10 landing with a clipping entry in stage 8 or 9, four of them in its
write cycle.

The planted faults of release 1.1 are patches in ``eco/clips/faults/``, each
applied on top of the RTL patch in a copy that holds the patched bench. Each
was run on every bench run in the four-state simulator, and again with every
register started at 0, as a two-state simulator starts.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - fault
     - what it breaks
     - caught by
   * - ``clip_not_qualified``
     - the count takes the clip flags without the write stage's valid and
       back bits
     - ``clips``, first at the zero addends of case 2. In the four-state
       simulator every run fails, because the unloaded flags make ``CLIPS``
       unknown from power-up.
   * - ``clips_not_reset``
     - ``rst_n`` does not clear ``CLIPS``
     - ``clips`` (``CLIPS`` not 0 after the core resets of cases 9 to 11).
       In the four-state simulator every run fails, because ``CLIPS`` is
       unknown from power-up.
   * - ``clips_unmapped``
     - 0x14 still decoded as unmapped
     - ``clips`` and every other run (the ``CLIPS`` read at power-up)

With registers started at 0, ``clip_not_qualified`` also fails ``resets``,
``hazards``, ``limits`` and both ``random`` runs, and ``clips_not_reset``
fails only ``clips``.

Coverage, mutants and the gate-level runs were not repeated for release 1.1.

Release 2.0: the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade is verified by release 1.1's bench, unchanged, on the sources in
``grade1200/rtl`` with ``clk`` at 833 ps. Its forward pass is one stage longer
and its back pass two, so we went through every check of the bench that counts
cycles or waits a fixed time. The bench never sees issue, and every
throughput and short-row check subtracts the calibrated latency L, so a longer
pipeline only moves L. The model has no timing.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - check that depends on time
     - run
     - grade
   * - watchdog of 30 us
     - every run
     - longest run 12 us (``clips``)
   * - readies up by the fourth ``clk`` edge after ``rst_n`` rises
     - every run
     - reset synchronizer and ready flops only, unchanged
   * - L measured on a one-entry forward row, 30 cycles after the ports empty
     - ``workload``, ``hazards``
     - 13 cycles (12 in release 1.1)
   * - forward and back issue windows
     - ``workload``
     - 1.0 and 1.0, judged by the goals check and not by the run
   * - short-row windows equal to their entry count
     - ``hazards``
     - pass
   * - a drain within 200 cycles past a starved back row, ``STALLS`` up by 100
     - ``hazards``
     - pass
   * - a tile request and a header taken in one cycle at an idle engine
     - ``hazards``
     - pass
   * - 400 cycles of back-pressure, drains within 400 cycles
     - ``limits``
     - pass
   * - the tile port full within 63 unanswered reads, each offered for 50
       cycles
     - ``limits``
     - pass, with one more entry in the output stage
   * - a row held open for 60 ``clk`` cycles while the bus waits
     - ``review``, ``clips``
     - 50 ns, or 17.5 ``hclk`` periods, pass
   * - a ``CLIPS`` read meets a clipped write within row offsets 0 to 39
     - ``clips``
     - holds the write up to offset 20 and not from 21

The seven runs and ``clips`` pass in Verilator and in the four-state
simulator. Coverage and mutants come from ``signoff run
signoff/projector_1200.toml --only lock,design,bench,coverage,mutants`` on
the grade with six line-sum sets and its two-entry tile output stage, and
mutants again with ``--seed 2``.

=====================  ==========================  ===========================
figure                 grade                       note
=====================  ==========================  ===========================
lines                  99.4% (535 of 538)          release 1.0's two points
branches               99.3% (283 of 285)          release 1.0's two points
mutants, default draw  30 of 30, control 20 of 20
mutants, seed 2        29 of 30, control 19 of 20  survivors 4 and 108
=====================  ==========================  ===========================

The points left uncovered are the ``default`` item of ``read_select`` and the
item ``3'b001`` of the record packing, which no input reaches (Coverage
above). Neither survivor of seed 2 changes an output:

* Mutant 4, ``clk`` inverted at the clock gate of ratio slot 15, is release
  1.0's mutant 5 of seed 2. The ratio buffer is release 1.1's.
* Mutant 108, ``~s2_back`` stuck at 1 in the image read enable of bank 3. Back
  entries then read image bank 3 as well. Their read data is never used, and
  every forward entry makes its own read, so only the macro's pins change.

The faults are patches in ``grade1200/faults/``, each applied to
``grade1200/rtl`` in the copy of the project by ``patch -d grade1200``, since
the grade's design description reads that folder. The ``patch`` key would
reach ``rtl/`` instead. Each was caught by ``signoff run --only faults`` with
the entries of the grade's sign-off configuration, and the named run passes
without it. The grade's whole sign-off caught all ten again.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - fault
     - what it breaks
     - caught by
   * - release 1.0's six
     - as for release 1.0, made again on the grade's scatter-add unit and
       counters
     - the runs named for release 1.0
   * - ``forward_without_oldest``
     - the forward no longer covers the oldest of its three entries
     - ``hazards``, and every other run
   * - ``forward_unsaturated``
     - the forward takes the wrapped sum, and only the write is clamped
     - ``limits`` (saturation) and ``clips``
   * - ``tile_output_drop``
     - the staged response is lost when ``tile_rsp_ready`` is low with both
       entries full
     - ``limits``, and both ``random`` runs
   * - ``line_sum_five_sets``
     - the line-sum queue cut to five sets
     - the grade's short-row bench (rows 16, 2, 2, 2, 2, 6 and 32)

No run of the locked bench needs the sixth line-sum set. With five sets every
run passes and the workload's per-row lag is the same as with six, so the
fault is caught by the grade's own short-row bench. With four sets the bench
still passes every run, and only the workload's forward figure falls to
0.9992, which the goals check judges. ``gate_enable_not_forced`` is not
planted, for release 1.0's reason. The gate-level runs of the bench passed on
the grade's synthesized and final netlists in its whole sign-off (gatesim, 16
of 16), and the placed netlist proved equal to the grade's RTL with ``make
GRADE=1200 equiv``.

Release 2.1: saturating ``CLIPS``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's bench is the locked bench with release 1.1's patch and a second
patch (``eco/clipsat/bench.patch``) that makes the model's count stop at
2^32 - 1, as unsigned 32-bit arithmetic. It adds no deposit, so every run is
as in release 2.0 and none reaches the stop. Sign-off covers the stop through
``equiv``, which proves the edited netlist against the patched RTL's
synthesis.

The saturation bench (``eco/clipsat/tests/saturation_tb.sv``) drives the
design through its ports and deposits only the count: into the RTL register,
or through the D pins of the netlist's 32 count flops, with ``scan_en`` low,
for one edge. Every deposit is read back through AHB-Lite.

=========  ===================================================================
run        checks
=========  ===================================================================
``top``    from 2^32 - 4, one more per clipped write up to 2^32 - 1, then no
           change through single writes, back-to-back rows and a long row
           read mid-stream; a core reset clears it
``half``   from 2^31 - 3 past 2^31 - 1 to 2^31 + 9
``meet``   reads answered around a clipped write from 2^32 - 2 (the read
           holds the write from one row offset on) and from 2^32 - 1 (every
           read 2^32 - 1)
``bits``   from 2^32 - 1 with each bit clear in turn, one clipped write adds
           exactly one
=========  ===================================================================

``make clipsat-saturation`` runs it on the patched RTL and ``make
clipsat-saturation-netlist`` on the edited netlist with the banks' models and
cell models from the kit's Liberty, in about 8 s. Its bad cases run it on
release 2.0's RTL and routed netlist, which must fail on the first clipped
write from 2^32 - 1 (``make clipsat-saturation-rtl-bad`` and ``make
clipsat-saturation-bad``).

=========================  =====================================  ==================================
planted fault              what it breaks                         caught by
=========================  =====================================  ==================================
``edit_left_out``          the hold gate keeps its inputs         saturation bench on the netlist
``detect_without_bit_31``  the lone bit of the detect is bit 30   saturation bench on the netlist
``spare_input_on_tie``     the second OAI22's B2 stays tied       sign-off ``equiv``
``spare_moved``            a used OAI22 moves two sites           sign-off ``frozen``
``spare_resized``          a used OAI22 becomes the half size     sign-off ``frozen``
``cell_added``             a buffer replaces a decap cell         sign-off ``frozen``
``held_layer_free``        the edit's nets may stay on M7         sign-off ``frozen``
``partial_increment``      only the low half of the count stops   saturation bench on the RTL
``detect_without_bit_27``  the detect leaves out bit 27           saturation bench on the RTL
=========================  =====================================  ==================================

The ECO's faults are planted in the edit script and build the edited layout
again from release 2.0's final database. The two RTL faults go onto the
patched copy of the grade's sources. The own checks' bad cases of release 2.0
are planted again on the edited layout.

Not checked for release 2.1: the wrap of ``ROWS``, ``ENTRIES`` and
``STALLS``, which is unchanged; the cycle in which the core answers a read at
2^32 - 1, which the ports do not show and where both answers are equal; eight
lanes; and a bus reset during the saturation runs.

Release 3.1: the low-power compact slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's bench is release 3.0's: the locked bench with release 1.1's and
2.1's patches, on the low-power RTL. Every bank pin that misses an edge in an
access cycle loses a read or a write, which the locked bench's comparisons
see. An enable that is stuck on, or wider than the access, changes no
output, so the project's bank activity bench covers it
(``compact_lp/tests/activity_tb.sv``).

The activity bench runs the locked bench's workload unchanged, with a monitor
beside it. From the transactions at the row and tile ports it works out the
accesses that each of the 20 bank clock pins owes: one read of every image
bank for each forward entry, one read and one write of every correction bank
for each back entry, and the image and correction accesses of each tile beat
(a correction read also clears the word through the write pins). It counts
the rising edges at each macro clock pin and fails a pin whose edges differ
from what it owes, or whose edge and enable part in any cycle. It prints each
pin's accesses by pass. ``make compact-lp-activity`` runs it on the RTL and
``make compact-lp-activity-netlist`` on the final netlist with the banks'
models and cell models from the kit's Liberty.

==================================  ==============================================  ===========================
bad case                            what it breaks                                  fails on
==================================  ==============================================  ===========================
release 3.0's netlist               every bank clock runs in every cycle            all 20 pins
read enables tied on                the correction banks' read gates always on      the eight ``rclk`` pins
over-wide enables                   image chip enable not qualified by the pass,    the four image and eight
                                    correction read enable on every valid entry     ``rclk`` pins
==================================  ==============================================  ===========================

The three run as ``make compact-lp-activity-bad``, ``-tied-bad`` and
``-wide-bad``.

The planted faults of release 3.1 are release 3.0's eleven on the low-power
sources, and four of the bank gates, each caught by the activity bench on
the RTL: the read gates' enable tied on (``bank_gate_always_on``), the write
gates' test enable tied on (``bank_gate_test_enable_on``), an image bank
clocked past its gate (``bank_gate_left_out``) and the over-wide enables
(``bank_enable_too_wide``). The own checks' bad cases of release 3.0 are
planted again on the low-power layout, with a bank moved by one site and the
M7 straps moved for the held floorplan.

On sign-off's default draw the mutants of the bank wrappers' enables
(``sram_ce`` stuck at 1 is mutant 90) are caught by the locked bench, since
each also changes the macro's own enable. Mutant 14, the test enable of
correction bank 1's write gate stuck at 1, survives it: the pin then runs in
every cycle and no output changes. The activity bench is its test. With the
write gates' test enable tied high it fails the eight ``wclk`` pins at
12,557 edges against 5,470 owed, and the planted fault
``bank_gate_test_enable_on`` holds that. Survivors 104 and 109 are release
1.0's. Not checked for release 3.1: the bank pins'
edges during reset and scan shift, where the gates run free, eight lanes, and
a simulation of the netlist with cell delays.

AHB-Lite mend
~~~~~~~~~~~~~

The locked bench's ``review`` run (case 5) covers the pending bit on every
level, and fails on the four that keep the fault. The core reset bench
(``eco/ahbfix/tests/core_reset_tb.sv``) runs ``ahb_regs`` between its two
reset synchronizers, with ``clk`` at 952 ps and ``hclk`` at 2857 ps out of
phase and a core model that applies writes 12 ``clk`` cycles after
``cfg_write_pending``:

==========  ==============================================================
case        check
==========  ==============================================================
a           every ERROR takes two cycles, through every run
b           ``rst_n`` at 24 offsets an ``hclk`` period across a waiting
            read and a write waiting behind another: ERROR, or a read OKAY
            with the held value, and the registers read 0 afterwards
c           a read whose acknowledge is crossing while ``core_state`` splits
            into ``CORE_TAKEN`` at the first ``clk`` edge of the reset: ERROR
            or the held value, never the cleared map
d           ``STATUS.core_in_reset`` set from the third ``hclk`` edge after
            ``rst_n`` falls and clear from the fourth after it rises, and a
            ``CLIPS`` read at the first edge after the release ends with
            ERROR
e           ``update_pending`` in a ``STATUS`` read back to back after a
            single write
==========  ==============================================================

``make ahbfix-reset`` and ``make ahbfix-reset-grade`` run it on the RTL of
releases 3.1 and 2.1. ``make ahbfix-reset-bad`` runs it on release 3.1's RTL
with ``read_data``'s load left on in reset, which fails case c, and ``make
ahbfix-reset-unmended`` on release 3.0's, which fails case e. Releases 3.1
and 2.1 also plant the faults listed in the specification (AHB-Lite mend).
Not checked by the bench: ``ahb_hresetn``, ``scan_mode`` high and netlists.

Not checked
-----------

* Scan shift and ``scan_out``, which have their own simulation. The bench
  raises ``scan_mode`` only during one core reset, to check that it bypasses
  both reset synchronizers.
* ``STALLS`` is only checked to rise over a starvation and to hold while idle.
  Its exact count depends on when the decompressor offers an entry.
* The order of a tile request that arrives while an accepted row waits for its
  first issue is taken as either outcome, as the interface allows, except
  where the row cannot issue for lack of its ratio set.
* The contents of a beat whose tile write is cut by ``rst_n``, which the
  interface leaves open. Only the beats outside the cut stream are compared.
* A map write cut in its wait states by ``ahb_hresetn`` is accepted applied or
  not, and only its readback and its effect on rows are compared.
* A reset of the core shorter than four ``hclk`` periods, and X on inputs, which
  the interface forbids.
* A split capture of the core reset's assertion on the AHB-Lite side. Every
  simulated flop sees a signal at the same delta, so no run shows one.
  Sign-off's crossing check holds the structure instead: ``rst_n`` may reach
  only the synchronizer flops that its ``reset`` entry names. The core reset
  bench forces the one split on the ``clk`` side that the mend depends on.
* The wrap of ``CLIPS`` is not simulated by the locked bench. It takes 2^32
  clipped writes, at most one a cycle, which is over 4 s of core time, and
  ``CLIPS`` cannot be written or preset from the ports, so no run can start
  it near the wrap. Release 2.1's stop is simulated by its own saturation
  bench, which deposits the count.
* The cycle in which the core answers a ``CLIPS`` read. The ports do not show
  it, so each read is checked to hold the count before or after a clipped
  write, in an order that follows the row's timing.
