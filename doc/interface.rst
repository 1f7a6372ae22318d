Projector interface
===================

The block has five interfaces on the core clock ``clk`` (row, ratio, line sums,
tile and the core reset), an AHB-Lite slave on ``hclk``, and the scan ports.
The core-side ports use valid and ready handshakes. The formats of rows,
slots and the arithmetic are given in the specification (Tile and symmetry
folding, Rows and passes).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - name
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 952 ps, south-west corner
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``row_data``
     - in
     - 64
     - clk
     - row beat (header or entry codes)
   * - ``row_valid``
     - in
     - 1
     - clk
     - row beat offered
   * - ``row_ready``
     - out
     - 1
     - clk
     - row read-ahead has room
   * - ``ratio_data``
     - in
     - 64
     - clk
     - four ratios of 16 bits
   * - ``ratio_valid``
     - in
     - 1
     - clk
     - ratio beat offered
   * - ``ratio_ready``
     - out
     - 1
     - clk
     - ratio queue has room
   * - ``sum_data``
     - out
     - 128
     - clk
     - four line sums of 32 bits
   * - ``sum_valid``
     - out
     - 1
     - clk
     - sum beat offered
   * - ``sum_ready``
     - in
     - 1
     - clk
     - host takes the sum beat
   * - ``tile_req_valid``
     - in
     - 1
     - clk
     - tile request offered
   * - ``tile_req_ready``
     - out
     - 1
     - clk
     - tile request queue has room
   * - ``tile_req_write``
     - in
     - 1
     - clk
     - 1 write, 0 read
   * - ``tile_req_addr``
     - in
     - 10
     - clk
     - beat address
   * - ``tile_req_wdata``
     - in
     - 128
     - clk
     - write data
   * - ``tile_rsp_valid``
     - out
     - 1
     - clk
     - read response offered
   * - ``tile_rsp_ready``
     - in
     - 1
     - clk
     - host takes the response
   * - ``tile_rsp_rdata``
     - out
     - 128
     - clk
     - read data
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2857 ps, asynchronous to ``clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, synchronous
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 8
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size, must be word (``3'b010``)
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - previous transfer done
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - this slave's transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable and clock-gate test enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - chain outputs, tied low in the RTL

Data inputs are registered at the edge, and outputs come from flops (apart
from ``scan_out`` in the RTL).

Handshakes
----------

A beat moves at a rising edge of ``clk`` at which valid and ready are both
high, and its data are sampled at that edge. Each ready is a flop that depends
only on the room in its queue, not on a valid, and the core reset holds it low
as listed in Resets. When the block sends (``sum_*``, ``tile_rsp_*``), it
holds valid and data stable until the beat is taken. The block places no
rule on the host's valids, and a beat offered while ready is low is simply not
taken.

In what follows, edge ``n`` is the rising edge of ``clk`` at which a transfer
is taken.

Ratio and sum beats
-------------------

A back row consumes one ratio set of four beats, and a forward row produces one
sum set of four beats. Beat ``k`` of a set holds replicas ``4k`` to ``4k+3``.

==============  ===================================  ======================
port            beat ``k`` holds                     item ``4k+j`` at
==============  ===================================  ======================
``ratio_data``  ratios ``4k`` to ``4k+3``, 16 bits   ``[16j+15:16j]``
``sum_data``    sums ``4k`` to ``4k+3``, 32 bits     ``[32j+31:32j]``
==============  ===================================  ======================

* Ratio sets are matched to back rows by order: the n-th set received goes to
  the n-th back row. They may be sent ahead of their rows, up to the queue of
  four sets.
* Sum sets leave in the order of the forward rows, beat 0 first. Back rows
  produce no sums. A masked replica's sum is zero.
* A back row issues only once its whole ratio set is in the queue, and a
  forward row only once a sum set is free, so back-pressure on ``sum_ready``
  holds forward rows at their first entry, never in the middle of a row.

Tile port
---------

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``tile_req_addr``
     - beat
     - data
   * - ``[9:8]`` = 0, ``[7:6]`` = r, ``[5:0]`` = k
     - image, bank ``r``, word pair ``k``
     - ``[63:0]`` word ``2k``, ``[127:64]`` word ``2k+1``, each word with lane
       ``l`` at ``[16l+15:16l]``
   * - ``[9:8]`` = 1
     - unmapped
     - a write is ignored, a read returns zero
   * - ``[9]`` = 1, ``[8:7]`` = r, ``[6:0]`` = w
     - correction, rotation ``r``, word ``w``
     - lane 0 ``[31:0]``, lane 1 ``[63:32]`` (bank ``2r``), lane 2 ``[95:64]``,
       lane 3 ``[127:96]`` (bank ``2r+1``)

Image beats span addresses 0x000 to 0x0FF and correction beats 0x200 to 0x3FF.

* An image write writes both words. An image read returns both.
* A correction write writes all four accumulators of the word. A correction
  read returns them and clears them to zero.
* Only reads produce a response, one each, in request order. Writes produce
  none.

Cycle behaviour
~~~~~~~~~~~~~~~

Requests are served one at a time in the order taken, and each one sees the
effect of every earlier request. A read returns the value written by an earlier
write to the same beat, and a second read of a correction beat returns zero
even when it follows the first in the next cycle. The latency from request to
response and the depth of the request queue are not fixed, and the host must
not rely on either. The tile port is served whatever the value of
``CTRL.enable``.

A request needs the banks, and the banks belong to the pipeline while rows are
in flight. Issue therefore stops at the next row boundary while a request is
pending, and the request is served once the pipeline is empty. Rows resume when
no request is pending. A stream of tile requests can hold rows for as long as
it lasts. Responses that the host does not take fill the response queue, after
which a read stays pending and holds rows too.

AHB-Lite
--------

Transfers
~~~~~~~~~

Only word transfers are supported. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ are seen together. Core
registers are all registers except ``STATUS``. The first row of the table that
matches a transfer gives its response.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - transfer
     - response
   * - IDLE or BUSY, or not selected
     - OKAY, no wait state, no effect
   * - ``ahb_hsize`` other than word, ``ahb_haddr[1:0]`` not zero, or an
       address outside the register map
     - ERROR (two cycles), no effect
   * - any access to a core register while ``STATUS.core_in_reset`` is set
     - ERROR, a write is dropped
   * - read of ``STATUS``
     - OKAY, no wait state
   * - write of ``STATUS``, ``ROWS``, ``ENTRIES``, ``STALLS`` or ``CLIPS``
     - OKAY, no wait state, ignored
   * - write of ``CTRL`` or a map word, no core access outstanding. An access
       is outstanding until its handshake is back at rest, a few ``clk`` and
       ``hclk`` cycles after its data phase ends or after ``STATUS`` shows its
       write applied.
     - OKAY, no wait state, ``update_pending`` set from the write's data
       phase until the core has applied and acknowledged it
   * - write of ``CTRL`` or a map word, a core access outstanding
     - wait states until the earlier access has finished, then as above
   * - read of ``CTRL``, a map word or a counter
     - wait states until the core returns the data, then OKAY
   * - the core enters reset while an access waits
     - ERROR, a write is dropped

Core registers are reached one access at a time. The core answers a read at
once and applies a write between rows (issue held at a row boundary, pipeline
empty). The number of wait states is not fixed. A read waits for a few ``clk``
and ``hclk`` cycles, and a write that follows another write can wait until the
current row has finished. A read that follows a write to the same register
waits for the write to be applied, so it returns the written value.
``ahb_hrdata`` is defined only in the data phase of an OKAY read.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 12 54

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CTRL``
     - RW
     - ``rst_n``: 0
     - ``[0]`` enable, issue allowed. ``[31:1]`` read as 0, writes ignored.
   * - 0x04
     - ``STATUS``
     - RO
     - none
     - ``[0]`` core_in_reset, the core reset as seen on ``hclk``.
       ``[1]`` update_pending, a core-register write not yet applied.
       ``[31:2]`` read as 0.
   * - 0x08
     - ``ROWS``
     - RO
     - ``rst_n``: 0
     - rows completed, 32 bits, wrapping
   * - 0x0C
     - ``ENTRIES``
     - RO
     - ``rst_n``: 0
     - entries issued, 32 bits, wrapping
   * - 0x10
     - ``STALLS``
     - RO
     - ``rst_n``: 0
     - cycles in which an entry was offered at issue and held, 32 bits,
       wrapping
   * - 0x14
     - ``CLIPS``
     - RO
     - ``rst_n``: 0
     - correction writes clipped, 32 bits, wrapping
   * - 0x20 to 0x2C
     - ``DIAG_MAP0`` to ``DIAG_MAP3``
     - RW
     - ``rst_n``: 0
     - bit ``b`` of ``DIAG_MAPk`` marks word ``32k+b`` as a diagonal word
   * - 0x30 to 0x3C
     - ``MID_MAP0`` to ``MID_MAP3``
     - RW
     - ``rst_n``: 0
     - bit ``b`` of ``MID_MAPk`` marks word ``32k+b`` as a mid-plane word

Addresses 0x18, 0x1C and 0x40 to 0xFC are unmapped. ``CLIPS`` is new in
release 1.1. Release 1.0 has no such register, and there 0x14 is unmapped and
answers ERROR.

Counters
~~~~~~~~

* ``ROWS`` counts a forward row when its last entry is accumulated (stage 7)
  and a back row when its last correction write is made (stage 9). A row counts
  once its effect on the banks is complete, whether or not its sums have left
  the sum port. A row whose replicas are all masked still counts.
* ``ENTRIES`` counts each entry at issue.
* ``STALLS`` counts each cycle in which the decompressor offers an entry and
  issue holds it, whatever the cause (enable low, ratio set missing, no free
  sum set, tile request, register write). With ``LANES`` = 8 the second
  cycle of an entry is not counted.
* ``CLIPS`` counts each correction write (stage 9) in which at least one of
  the sixteen sums exceeded 2^32 - 1 and was written as 2^32 - 1. A write
  counts once, however many of its slots clip. A slot that already holds
  2^32 - 1 clips again on a later write that adds a nonzero amount to it, but
  not on one that adds zero, because its sum then does not exceed 2^32 - 1.
  Tile-port writes and drains never count. In release 2.1 ``CLIPS`` stops at
  2^32 - 1: a clipped write that finds it there leaves it there, and only a
  core reset clears it. ``ROWS``, ``ENTRIES`` and ``STALLS`` still wrap at
  2^32.
* A counter read returns the value at the cycle in which the core answers the
  request. ``CLIPS`` takes a clipped write at the end of the write cycle, so a
  read holds every clipped write made before the cycle in which the core
  answers and none made in it. In release 2.1 a read answered in the cycle of
  a clipped write that finds 2^32 - 2 returns 2^32 - 2, and one answered in
  the cycle of a clipped write that finds 2^32 - 1 returns 2^32 - 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - tile request taken at edge ``n`` while rows are accepted or issuing
     - A row whose first entry issued before edge ``n`` completes before
       the request is served. No row issues its first entry from edge
       ``n+1`` on until no tile request is pending. A row whose first entry
       issues at edge ``n`` itself may fall on either side. Rows that the row
       port has accepted but not issued are passed by the request.
   * - tile request and row header taken at the same edge by an idle engine
     - The tile request is served first, and the row sees its effect.
   * - two tile requests
     - Served in the order taken (see Cycle behaviour).
   * - correction beat read twice in a row
     - The first read returns the accumulators, the second returns zero.
   * - back entries on one word, within a row or across rows, any spacing
     - Each entry adds to the result of all earlier entries, as if each
       read-modify-write finished before the next began. Because the adds
       saturate and are non-negative, the final value is
       ``min(initial + sum of adds, 2^32 - 1)`` in any order.
   * - forward and back rows on one word, alternating
     - Forward rows read the image banks and back rows write the correction
       banks, so neither affects the other. Sums and corrections are those of
       each row alone.
   * - replicas of one entry on aliased slots (a marked word)
     - Each slot of a voxel receives the sum of the products on all of its
       slots. Aliased accumulators that started equal stay equal. Slots of an
       unmarked word are never combined.
   * - alias-map or ``CTRL`` write with rows in flight
     - Applied between rows, on an empty pipeline. A row uses one map from its
       first entry to its last. Rows sent before ``STATUS.update_pending``
       reads 0 may run with the old or the new value (order free).
   * - core-register write and tile request pending at one row boundary
     - Both are served before the next row issues its first entry. Neither
       changes what the other uses, so their order is free.
   * - ratio sets and back rows
     - Matched by order, whatever the timing of the two ports.
   * - core-register read after a write
     - Returns the written value.
   * - ``CLIPS`` read that the core answers in the cycle of a clipped write
     - Returns the count without that write. The write is counted at the end
       of the cycle, and every read that the core answers later includes it.
   * - clipped write on a word whose operand comes from the same-word
       forward
     - Counted once, as any clipped write. The clip is judged on the sum formed
       with the forwarded operand, which is the value that the write stores.
   * - ``rst_n`` asserted while a back entry whose write clips is in the
       scatter-add stages, its write cycle included
     - The entry is lost with the pipeline and is not counted. The bank word
       may or may not hold its write (Resets). ``CLIPS`` reads 0 after the
       release until the next clipped write.
   * - ``CLIPS`` read with its address phase at the first rising edge of
       ``hclk`` after ``rst_n`` rises (``scan_mode`` low)
     - Ends with ERROR. ``STATUS.core_in_reset`` still reads 1 at that edge,
       because the release reaches ``hclk`` through a two-flop synchronizer.
   * - ``ahb_hresetn`` alone while a ``CLIPS`` read waits, then a ``CLIPS``
       read in the first ``hclk`` cycle after the release
     - The waiting read is abandoned and its acknowledge is discarded, as for
       any core read (Resets). The second read is taken and gets wait states
       until the abandoned handshake has finished and the core has answered
       it. It returns the count as it stood, because ``ahb_hresetn`` does not
       clear ``CLIPS``.

The bench run ``+test=clips`` checks the five ``CLIPS`` cases. The
verification plan (Where requests meet) names the runs that check the others.

Resets
------

Each reset may be asserted alone, at any time, in the middle of traffic.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - state
     - ``rst_n`` alone
     - ``ahb_hresetn`` alone
   * - ``row_ready``, ``ratio_ready``, ``tile_req_ready``
     - low from the first rising edge of ``clk`` after ``rst_n`` falls until
       no later than the fourth rising edge of ``clk`` after ``rst_n`` rises.
       A beat taken at that edge is discarded.
     - unchanged
   * - ``sum_valid``, ``tile_rsp_valid``
     - low from the first rising edge of ``clk`` after ``rst_n`` falls
     - unchanged
   * - accepted row beats, ratio sets, sum sets, tile requests and responses,
       entries in the pipeline
     - discarded
     - unchanged
   * - image and correction bank contents
     - not cleared, but a row or tile write cut by the reset may be partly
       applied
     - unchanged
   * - ``CTRL``, maps, ``ROWS``, ``ENTRIES``, ``STALLS``, ``CLIPS``
     - cleared to 0
     - kept
   * - ``STATUS.core_in_reset``
     - set no later than the second rising edge of ``hclk`` after ``rst_n``
       falls, so a read from the third edge on shows it, and clear no later
       than the third rising edge of ``hclk`` after ``rst_n`` rises
     - unchanged
   * - core-register write not yet applied (``update_pending``)
     - dropped, ``update_pending`` cleared
     - kept, still applied by the core
   * - AHB-Lite access waiting for the core
     - ends with ERROR if it still waits after the edge at which
       ``STATUS.core_in_reset`` is set
     - abandoned, and its acknowledge is discarded when it returns
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - running, ERROR for core registers
     - high and OKAY during the reset
   * - ``hclk``-side request flop
     - cleared (reset only by the core reset seen on ``hclk``)
     - kept

* ``rst_n`` is asserted asynchronously and must stay low for at least four
  ``hclk`` periods. It must also be asserted at power-up, which clears the
  request flop. The readies rise after the release, and a beat offered in the
  first cycle that a ready is high is taken.
* The AHB-Lite side takes the core reset at one ``hclk`` edge in every
  flop, the edge after ``STATUS.core_in_reset`` is set. An access that
  completes at or before that edge ends normally, and a core-register write
  taken before it gets OKAY and is dropped with the other pending writes.
* Releases 1.0, 1.1, 2.0 and 3.0 keep two faults here that releases 2.1 and
  3.1 mend (specification, AHB-Lite mend). A ``STATUS`` read in the data
  phase of a single core-register write shows ``update_pending`` clear. The
  core reset's assertion reaches the AHB-Lite side without a clock edge, so
  an access that waits when ``rst_n`` falls just before an ``hclk`` edge can
  end with a one-cycle ERROR, a read can end OKAY with part of its data
  loaded, and a write can end OKAY and be dropped.
* ``ahb_hresetn`` is synchronous to ``hclk``. A transfer whose address phase
  is in the first ``hclk`` cycle after its release is taken and completes
  normally. A core-register write whose data phase ends at an edge at which
  ``ahb_hresetn`` is low is not taken. If a core access was outstanding at the reset, the next core access
  gets wait states until that earlier handshake has finished.
* A reset in mid-traffic loses the work that it interrupts. After ``rst_n``
  the host rewrites the maps and the enable, reloads the image and writes or
  drains every correction beat.

What is not detected
--------------------

The block checks none of these, and raises no flag for them:

* A row that is cut short, or whose count is larger than its entries. The next
  row's header and codes are read as entries, and every later row is misframed
  until a core reset.
* A row with more entries than its count, or a long code missing its second
  unit. The extra units are read as the next header.
* Ratio sets that do not match the back rows one for one. All later back rows
  take the wrong ratios.
* Aliased image slots loaded with different values, or map bits on words that
  are not on the diagonal or the mid-plane. The alias rule is applied as the
  maps say.
* Which accumulators saturated, and by how much. ``CLIPS`` counts the
  correction writes that clipped, not the words or slots, and a saturated
  accumulator reads ``2^32 - 1`` whatever it lost.
* A delta that takes the index past 0 or 2047, which wraps.
* Reads of image or correction beats that were never written, which return
  unknown data.

Padding after a row's last entry is ignored whatever it holds, and words 112 to
127 are stored and served like the others.

Host programming
----------------

Load
~~~~

1. After power-up, or after any core reset, read ``STATUS`` until
   ``core_in_reset`` is 0.
2. Write ``DIAG_MAP0`` to ``DIAG_MAP3`` (words ``28*z + i*(i+3)/2``) and
   ``MID_MAP0`` to ``MID_MAP3`` (words 0 to 27).
3. Write the 256 image beats at 0x000 to 0x0FF, with equal values in aliased
   slots.
4. Write zero to the 512 correction beats at 0x200 to 0x3FF, or drain them.

Configure
~~~~~~~~~

5. Write 1 to ``CTRL``.
6. Read ``STATUS`` until ``update_pending`` is 0. The maps and the enable are
   then in force.

Run
~~~

7. Send rows on the row port. For each back row, send one ratio set on the
   ratio port, in back-row order. Take four sum beats for each forward row.
8. To change the maps between tiles or rows, write them and wait for
   ``update_pending`` to read 0 before sending the rows that need them.

Drain
~~~~~

9. Read ``ROWS`` until it has counted every row sent since the last core
   reset. Tile requests may pass accepted rows, so a drain or reload that
   starts earlier can miss a row's share or give a row the next tile.
10. Read ``CLIPS`` and compare it with the value read at the previous drain,
    or with 0 after a core reset. If it has moved, at least one correction
    write of this tile saturated, and an accumulator that reads 2^32 - 1 may
    have lost part of its sum. If it has not moved and is below 2^32 - 1,
    every accumulator holds its exact sum, however bright the tile. From
    release 2.1 the count no longer moves at 2^32 - 1, and only a core reset
    restarts it.
11. Read the 512 correction beats. Each read returns the corrections and
    clears them, which leaves the banks ready for the next tile.
12. Load the next tile's image beats (step 3) and continue from step 7.
