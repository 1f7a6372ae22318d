Design review
=============

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets, and only faults that could be shown with a
failing case were kept. R1 to R9 are the serious findings and M1 to M10 the
minor ones. S1 to S4 come from a second reading of the plan against the
statement of work. Every fix below is in the specification, and no target was
eased. The last column names the bench run or flow check that covers the case.
The bench runs are defined in the verification plan, and checks marked as to be
run need a layout that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back entries reached the shared multiply lanes at stage 3 and forward
       entries at stage 6. A back row issued right after a forward row put two
       entries on the lanes in each of three cycles, which corrupted one line
       sum and one correction set each time.
     - serious
     - Both passes run down one nine-stage pipeline and multiply in stage 6.
     - bench run with single forward and back rows alternating on one word
   * - R2
     - The correction read was issued at permute, and a back entry could then
       wait for its ratio set. An entry that read word 9 and waited ten cycles
       for late ratios added to the stale value and lost the product that an
       earlier entry wrote in the meantime.
     - serious
     - Issue is the only wait point. A back row issues only with its ratio set
       complete, the correction read is made at stage 6, and nothing stalls
       before the write at stage 9.
     - bench run with the ratio port starved between back rows whose entries
       share a word across the row boundary
   * - R3
     - With double-buffered sums, a row of fewer than four entries cost the
       difference in cycles. Rows of 20, 1 and 20 entries took 44 cycles for
       41 entries, below the specification's forward target of 1.0. The throughput definition
       also counted N - 1 cycles for N entries.
     - serious
     - Queues of sum and ratio sets and row read-ahead, depths checked
       against the workload's short rows (five sum sets and five beats of
       read-ahead were needed, four ratio sets were enough).
       Cycles are counted last minus first plus one, and the workload includes
       the short rows of clipping lines.
     - the workload run's two throughput figures against sign-off's goals,
       and a bench run of consecutive short rows
   * - R4
     - Letting the tile request win needed ``row_ready`` to fall in the cycle
       that ``tile_req_valid`` rose, a north-to-west path with 17 ps left after
       the two port budgets. With flop readies, both handshakes completed and
       the order was undefined.
     - serious
     - Readies depend only on their own queues. The order is settled at issue:
       a pending tile request stops issue at the next row boundary, and wins a
       tie at an idle engine.
     - bench cases with a tile request and a header taken together at idle,
       and with a tile request in the middle of a pass
   * - R5
     - ``hresetn`` passed through a two-flop synchronizer, so a write in the
       first cycle after its release was sampled while the slave was still in
       reset and lost. Holding readies low in reset also broke AHB-Lite, which
       needs HREADYOUT high.
     - serious
     - ``ahb_hresetn`` is the synchronous reset of the AHB-Lite side, timed as
       an AHB-Lite input. HREADYOUT resets high and HRESP to OKAY.
     - bench run with ``ahb_hresetn`` alone in mid-traffic and a write and a
       read in the first cycle after its release
   * - R6
     - Idle units were clock-gated, and a core in reset is idle, so their
       synchronously reset flops never saw the reset. From a random start, a
       stale write-stage valid wrote random data into a correction word after
       reset.
     - serious
     - The enable of each clock gate is forced on during core reset, and the port
       handshake flops are never gated.
     - bench run with ``rst_n`` alone in the middle of a back row, then a
       drain and a back row, the netlist simulation from random start states,
       and the four-state reset simulation. No register behind a gate has a
       reset, so a gate left unforced in reset changes no output and no
       check can see it (verification plan, planted faults)
   * - R7
     - The plan turned the correction banks by 90 degrees. Their M4 supply
       stripes then ran parallel to the M5 straps, so a bank met most straps
       or none depending on its origin, and its pins lost M4 access.
     - serious
     - The correction banks stand upright (MY and R0) in north and south bands,
       each group's pair facing a 30 um logic area.
     - CI's supply check on the placed design and its macro-orientation check,
       and pin access at the first detailed route (to be run)
   * - R8
     - The clock budget of 340 ps left out the port driver (31 ps), the clock
       gates in series (36 ps) and the 5% derate. An RVT tree came to about
       410 ps against the specification's limit of 350 ps.
     - serious
     - LVT clock buffers and gates, gates driving their leaves directly, and a
       budget of about 305 ps with the derate.
     - the project's insertion and skew script on the clock-tree and routed
       databases (to be run)
   * - R9
     - With the M7 straps as the block's pins, sign-off fed the grid along
       every strap and the drop check could not fail. Fed at points 50 um
       apart, the same grid dropped about 4.5%.
     - serious (raised as minor, since the target would be met by the model
       and not by the grid)
     - Feed points on M7 at a 40 um pitch, listed as ``power.sources``, until
       chip integration gives the real positions.
     - sign-off's power-grid check with those sources, and the drop per rail
       in the README (to be run)
   * - M1
     - After reset the correction banks hold unknown data, and the tile port
       had no way to write them.
     - minor
     - Correction beats can be written whole. The host writes or drains them
       before the first back pass.
     - all bench runs, whose bank models start unknown and whose load
       sequence writes the corrections
   * - M2
     - The diagonal alias pair depends on which reflection F is, which was not
       fixed, and an odd grid would alias voxels on the axes.
     - minor
     - The specification states R, F, the mirror and the wedge in coordinates
       on an even grid, and the reference model derives the aliases.
     - bench run with diagonal, mid-plane and doubly aliased words
   * - M3
     - A second read of one correction beat in the next cycle met the first
       read's clear in the same cycle and returned X or the old value.
     - minor
     - A read whose clear is still in flight returns zero.
     - bench case reading one correction beat twice back to back
   * - M4
     - The installed models of both macros have the wrong ports, and the
       register file's model ORs writes.
     - minor
     - The project has its own bank models, written to the Liberty pin lists.
     - all bench runs, and the equivalence check with the macros compared at
       their pins
   * - M5
     - A core reset shorter than the AHB-Lite side's detection time left a
       raised request, which the core later applied while the AHB-Lite side
       reported an error.
     - minor
     - ``rst_n`` lasts at least four ``hclk`` periods, a raised request is
       never withdrawn, and the held data registers have no reset.
     - bench run with a four-period ``rst_n`` while a register write is
       outstanding
   * - M6
     - Alias maps changed while rows were in flight gave an undefined result,
       and the host cannot see the pipeline.
     - minor
     - A map write is applied between rows. ``STATUS.update_pending`` shows
       when it is in force (see S2).
     - bench case writing a map with rows in flight
   * - M7
     - Tile requests waited for an idle engine, which read-ahead may never
       give.
     - minor
     - A pending tile request stops issue at the next row boundary.
     - bench case with a tile request during a continuous row stream
   * - M8
     - A count field of 0 made a back row consume no ratio set and shifted the
       ratios of every later row.
     - minor
     - The count reads 0 as 256. Truncated rows are not detected, and the
       interface description says so.
     - bench run with rows of 1 and 256 entries
   * - M9
     - Stitching by location can end a chain on a synchronizer's first stage,
       which the crossing check fails, and the reset synchronizers' flops have
       no scan twin.
     - minor
     - Synchronizer stages are stitched together and never end a chain. The
       reset synchronizers stay out of the chains and are listed.
     - CI's chain check, the project's scan shift simulation, and sign-off's
       crossing check (to be run after stitching)
   * - M10
     - The 64 mask inputs of each register file would each take about five
       hold buffers.
     - minor
     - ``wmask_in`` is tied high, since all writes are whole words.
     - equivalence check, and hold at FF in sign-off (to be run)
   * - S1
     - Back row A is issuing, and back row B is already in the read-ahead
       with its ratios queued. The host starts draining. The tile request
       stops issue after A, the drain clears B's words without B's share, and
       B then adds into the cleared accumulators of the next tile. No port
       shows that a back row has finished.
     - serious
     - Tile requests may pass accepted rows. ``ROWS`` counts a row at its last
       accumulation or correction write, and the host must see every row
       counted before it drains or reloads.
     - bench run that starts a drain with a back row accepted but not issued,
       and a drain gated on ``ROWS``
   * - S2
     - On an idle engine the host writes the eight map words back to back.
       All of them complete within about 23 ns, while applying them takes over
       60 ns. A back row sent at once runs with the old map, so aliased slots
       miss products and differ, and nothing tells the host when the map is in
       force.
     - serious
     - A core-register write waits while an earlier core access is
       outstanding. ``STATUS.update_pending`` is set until the write is
       applied, and the host waits for it before sending rows that depend on
       the write.
     - bench run writing the eight map words back to back on a loaded idle
       engine, then a back row on aliased words
   * - S3
     - A register read waits for the core when ``ahb_hresetn`` alone is
       asserted. If the request flop is never cleared, it powers up set with
       random address and data, and the core performs that access when its
       reset ends. If ``ahb_hresetn`` clears it, the core's late acknowledge
       completes the next access with the old read's data.
     - serious
     - The request flop is reset only by the core reset seen on ``hclk``,
       which is asserted at power-up. After an AHB-Lite reset with an access
       outstanding, the next core access waits until that handshake has
       finished and its acknowledge is discarded.
     - bench run with ``ahb_hresetn`` alone while a core read waits, then a
       read in the first cycle after release, and the four-state reset
       simulation
   * - S4
     - ``rst_n`` alone is pulsed during a back pass. The host reloads the tile
       and resends its rows without rewriting the maps. If the core reset
       clears the maps, each product on a diagonal voxel reaches only one of
       its slots, with no error. The enable had the same open question.
     - serious
     - ``rst_n`` clears the enable, the maps and the counters, and the host
       rewrites them. ``ahb_hresetn`` changes none of them.
     - bench run with ``rst_n`` alone in a back row followed by a reload with
       aliased words, and ``ahb_hresetn`` alone followed by reads of ``CTRL``
       and the maps

Release 1.1 review
------------------

The change request for the ``CLIPS`` counter was reviewed before it was issued
(E1 to E5), and the resulting plan in the specification (Release 1.1:
clipped-write counter) was reviewed once more, with the statement of work and
the specification alone, by working cases through it (F1 to F16). The plan
review had no access to the RTL or the release 1.0 netlist, so several
findings were stated as conditional. Each was checked against the released
RTL and netlist. Where the design already behaved as required, the fix is the
plan text that now says so, and the last column names what proves it. The
clips run and its numbered cases are defined in the verification plan (Runs).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A write to 0x14 while ``core_in_reset`` reads 1 was to be OKAY and
       ignored, but the released decode ends every core-register access in
       core reset with ERROR, and the first matching row of the Transfers
       table wins.
     - serious
     - ``CLIPS`` answers as ``ROWS`` does in every row of the Transfers table.
     - clips run, cases 1 and 10
   * - E2
     - A test of the wrap at 2^32 needs 4.3 billion clipped writes, far past
       the bench's run time, and no counter's wrap is tested.
     - minor
     - The wrap is stated and listed as not simulated, with that reason.
     - verification plan, Not checked
   * - E3
     - A clip in the first cycle after ``rst_n`` ends cannot happen, since
       issue needs the enable and a write lands eight stages after issue, and
       no case covered ``ahb_hresetn`` alone or an access right after either
       reset.
     - serious
     - Cases for ``rst_n`` with a clipped write in flight, a ``CLIPS`` read
       in the first ``hclk`` cycle after ``rst_n`` ends, and ``ahb_hresetn``
       alone with a ``CLIPS`` read waiting, then a read right after its
       release. The Resets table says what each reset does to ``CLIPS``.
     - clips run, cases 8, 10 and 11
   * - E4
     - Filler cells removed under new cells were to be named in the frozen
       check's exceptions, but fill and decap cells are not compared by the
       placement item, so such an entry matches nothing and fails.
     - minor
     - No exception is listed.
     - sign-off of ``projector_clips``, frozen
   * - E5
     - Hanging a new flop on the nearest leaf clock net could put the counter
       on a gated scatter-add leaf, whose clock differs from ``clk``, and
       equivalence compares each register's clock.
     - serious
     - The plan names each new flop's clock (the scatter-add gate for the
       flags, the ungated ``clk`` for the counter), and the ECO traces each
       leaf to its gate, by that gate's enable, or to the port.
     - sign-off of ``projector_clips``, equiv, rtl and clocks
   * - F1
     - The bus change sets only ``bus_state``, ``hreadyout_q`` and
       ``hresp_q``. If the request, the held word or the read data followed
       the unmapped decode, a ``CLIPS`` read would stall the bus or return
       the previous word.
     - serious (conditional)
     - None needed. The request is raised from ``READ_WAIT``, the held word is
       the address that every accepted transfer loads, and the read data is
       taken after the acknowledge, so none depends on the decode. The plan
       now says so.
     - clips run, case 1, and equivalence with the synthesized patched RTL
   * - F2
     - An address phase taken in a state other than the default one would
       meet 0x14 as unmapped.
     - serious (conditional)
     - None needed. Address phases are taken only with ``HREADYOUT`` high, in
       ``IDLE``, ``WRITE_NOW`` and ``ERROR2``, which share the default branch
       with the unused code 7. The plan lists them and the test for them.
     - clips run, case 7 (a ``CLIPS`` access right behind a posted write),
       and equivalence
   * - F3
     - The 17 literals of the bus match seemed to leave out ``ahb_hsel`` and
       ``ahb_hready``, so an access to another slave at offset 0x14 would start
       a read here.
     - serious (conditional)
     - Both are in the match. The plan now lists every literal.
     - equivalence with the synthesized patched RTL
   * - F4
     - The plan did not state the answer for 0x14 in core reset, during
       ``ahb_hresetn`` or for sub-word and unaligned accesses.
     - minor
     - A table in the plan gives release 1.0's and release 1.1's answer for
       each.
     - clips run, cases 1, 10 and 11
   * - F5
     - The OR in front of ``read_data`` is right only if the old data input
       is 0 for word 5 whenever the select is set. If the select stayed set
       while the register holds its value, a count of 8 would be read back as
       15 after a read of 7.
     - serious (conditional)
     - None needed. The select is set only in the one ``TAKEN`` cycle, in which
       the old mux gives 0 for word 5. The plan now says so.
     - equivalence with the synthesized patched RTL, and clips run, case 6
   * - F6
     - The carry query could miss an inverted or split carry and tap the wrong
       net, which only the final proof would show.
     - serious
     - The script stops if fewer than 8 of 32 gates share a net, and
       sign-off's equiv check proves the ECO'd netlist equal to the
       synthesized patched RTL, which only holds if every tap is the carry.
     - sign-off of ``projector_clips``, equiv and rtl
   * - F7
     - The plan gave no connection for the new flops' scan enable.
     - serious
     - Each new flop takes the scan enable net of the chain flop that it is
       stitched ahead of.
     - scan shift simulation of every chain of the ECO'd layout
   * - F8
     - Scan inversion and the stitching order were not stated. Two new flops
       stitched ahead of one flop from the old netlist would fork a chain.
     - minor
     - Flops are inserted one at a time, each taking the scan input net as it
       stands, and the chains are traced again for their lengths. The scan
       shift simulation follows the inversion of every flop.
     - scan shift simulation of every chain, with the new lengths in the
       integration notes
   * - F9
     - The plan did not say which stage ``valid[8]`` and ``back[8]`` belong to,
       so the count might pair one entry's flags with the next entry's valid
       bit.
     - minor
     - The plan defines them as the write stage (stage 9), whose sums
       ``s8_sum`` hold, loaded at the same edge as the flags.
     - clips run, cases 2 to 6
   * - F10
     - The nearest leaf could be an SRAM's leaf buffer, a net that feeds gate
       clones, or a leaf of another gate, and a gate clone could take a 17th
       register.
     - minor
     - Only leaves that clock registers alone are taken, matched by the
       gate's enable traced through buffer and inverter pairs, and the
       nearest by clock pin. A first trial matched enables through buffers
       only and hung eight flags on one far leaf (clock slew 118 ps at TT),
       which the clock check failed.
     - sign-off of ``projector_clips``, clocks, and the routed clock-tree
       check
   * - F11
     - A carry net gains a load on the stage-8 path, and repair may not touch
       its driver. No figure was given for the new paths.
     - minor
     - The new flag's data input is the only load added, and the release 1.0
       path to the sum flops keeps its slack. The write-stage update is
       tapped behind an inverter off the row counter's path, after a first
       trial that tapped it directly lost 21 ps on that path.
     - sign-off of ``projector_clips``, slack, and the ECO record's table of
       new paths
   * - F12
     - The cell estimate left out inverters and buffers that the plan implies.
     - minor
     - The estimate was recounted (261 with an allowance of 20) and the goal
       set at twice that.
     - sign-off of ``projector_clips``, goals
   * - F13
     - The plan named no tests, no interface change and no place in
       ``make signoff``, and left the outcome of a core reset in the write
       cycle open.
     - minor
     - The plan's Verification part names them. A core reset in the write
       cycle clears the count in the same edge, so that write is not counted.
     - clips run, case 10
   * - F14
     - The count at 8 lanes was undefined.
     - minor
     - The plan states that the block is built with 16 lanes and what the
       flags hold at 8.
     - not simulated at 8 lanes
   * - F15
     - The order of placement, repair, route and fill and the routing layers
       were not stated.
     - minor
     - The plan gives the order and the layers (M2 to M7).
     - sign-off of ``projector_clips``, routing and drc
   * - F16
     - New flops must carry the RTL's register names, or register matching
       fails.
     - minor
     - Each new flop takes the name that synthesis gives the RTL register.
     - sign-off of ``projector_clips``, equiv and rtl

Release 2.0 review
------------------

The change request for the 1.2 GHz grade was reviewed before it was issued
(G1 to G5, with lesser points L1 to L4), and the resulting plan in the
specification (Release 2.0: the 1.2 GHz grade) was reviewed once more, with the
statement of work and the specification alone, by working cases through it
(H1 to H5, and the points it found unstated, U1 to U8). The plan review came
after the placed trial and before the RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - With the add a stage later, two back entries on one word in
       consecutive cycles miss the forward or stall issue, and the loops
       start at their selects.
     - serious
     - Both loops stay one cycle. Their selects are decoded a cycle early into
       one-hot flops copied per slot or lane. The trial showed the adds
       themselves with time to spare, so the add is not split and saturation
       and ``CLIPS`` stay exact.
     - hazards run, clips run, faults ``forward_without_oldest`` and
       ``forward_unsaturated``, routed path classes
   * - G2
     - About 2,000 added flops do not fit 48% of release 1.0's core, and a
       core sized from synthesis breaks the die goal and the outline.
     - serious
     - The grade takes release 1.0's die, core and pins from its final DEF
       and starts at 51.4%.
     - floorplan check on the grade, sign-off ``frozen`` and ``goals``
   * - G3
     - ``tile_rsp_ready`` drove the response queue's count, pointers and
       128-bit load.
     - serious
     - A two-entry output stage in which the ready only selects.
     - limits run, fault ``tile_output_drop``, routed path classes
   * - G4
     - The grade in ``rtl/`` behind parameters would move release 1.1's patch
       and ECO taps.
     - moderate
     - The grade is its own tree, ``grade1200/rtl``, with its own
       constraints.
     - ``rebuilt`` of releases 1.0 and 1.1 in their sign-off
   * - G5
     - Each added forward stage holds a line-sum set a cycle longer.
     - moderate
     - The depth was derived again (H1).
     - workload run, grade short-row bench
   * - L1
     - The correction read address must move with the longer multiply, or
       read address to write passes five cycles.
     - moderate
     - The read address moves to stage 8 and read to write stays four
       cycles.
     - hazards run, fault ``forward_without_oldest``
   * - L2
     - The M7 straps are the supply pins.
     - minor
     - They stay as release 1.0's, from the same core and grid settings.
     - grid-tracks check, sign-off ``frozen`` (pins)
   * - L3
     - The crossing bound must follow the core period.
     - minor
     - The grade's constraints bound the crossing at 833 ps.
     - sign-off ``crossings`` and ``exceptions``
   * - L4
     - The grade's open items need a pending list.
     - minor
     - Each open item stood in ``signoff/pending`` under the grade's own key
       while it was open. The last, the view timing of ``sum_ready``, closed
       once the grade barred AO32 cells, and the list was removed.
     - sign-off ``lock``
   * - H1
     - Five sets at a 13-cycle hold lose a forward cycle on rows of 2, 2,
       2, 2 and 6 entries and on 1, 1, 1, 5 and 5, which release 1.1's five
       sets at 12 cycles served.
     - moderate
     - Six sets, with the rule and table in the plan.
     - grade short-row bench, fault ``line_sum_five_sets``
   * - H2
     - The plan's 51% misses the statement's 48% starting utilization.
     - moderate
     - None in the design. The grade's limits keep release 1.0's die for a
       drop-in grade and say that its utilization is higher, so the floorplan
       check compares the die and core with release 1.0's and reports the
       utilization.
     - floorplan check on the grade
   * - H3
     - "Read data registered" at stage 10 would put the read register a stage
       late, and distance 4 would read X.
     - minor
     - The read register loads at the end of stage 9.
     - hazards run, fault ``forward_without_oldest``
   * - H4
     - Spare flops outside the chains break full scan.
     - minor
     - The spare flops join the chains with tied data inputs.
     - scan shift check on the grade
   * - H5
     - Skew "near 28 ps" mixed two measures.
     - minor
     - The plan names the clock-tree check's skew and the flow's latency
       spread, with release 1.0's figures for each.
     - clock-tree check on the grade
   * - U1
     - The lane and scatter-add clock gates must open for every new stage,
       and the tile output stage's valid flops must not be gated.
     - moderate
     - The gate enables cover stages up to the write and its copies, and the
       output stage's valid flops take the ungated clock and the core reset.
     - gate assertions in the RTL, hazards run
   * - U2
     - A counter fed from a register lags by a cycle.
     - minor
     - No lag: each counter's increment is formed from the count, and the
       issue decision only selects.
     - resets and review runs
   * - U3
     - The bench may hold cycle-exact expectations.
     - moderate
     - It has none that the grade breaks. The latency it prints
       (``row_to_sum_latency``) grows from 12 to 13.
     - the bench's seven runs
   * - U4
     - The activity for power must be recorded at 833 ps.
     - minor
     - The bench runs with the grade's period from its design description.
     - sign-off ``power``
   * - U5
     - The drop estimate needs release 1.0's measured drop as its base.
     - minor
     - The plan gives release 1.0's 2.17% and 2.09% at 141.6 mW.
     - sign-off ``ir``
   * - U6
     - The diagonal pair adds span opposite quadrants.
     - minor
     - Placed by the flow; the trial and the routed classes show no such
       path near its limit.
     - routed path classes
   * - U7
     - The ready inputs fan out to 130 and 260 flops.
     - minor
     - The plan budgets them.
     - routed path classes, sign-off ``slack``
   * - U8
     - The decompressor change could add a stage.
     - minor
     - It adds none.
     - workload run (no header bubble)

Release 2.1 review
------------------

The change request for the saturating ``CLIPS`` was reviewed before it was
issued (C1 and C2, with lesser points L1 to L3). The plan in the
specification (Release 2.1: ``CLIPS`` saturates) and the first edit made from
it were then reviewed once more, with the request, the plan, the scripts and
the built layouts, by working cases through them and proving the count's
cone (R1 to R9). R1 to R3 changed the edit: the detect now takes the OR of
bits 0 to 20.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With M1 in the frozen layers, any use of a spare fails the frozen
       check, because the via onto a spare's pin draws an M1 rectangle.
     - serious
     - The frozen layers are only those that the edit's nets leave alone,
       M7 and V6, decided from the routes of the nets it breaks and makes.
     - sign-off ``frozen``; the mask comparison (``make clipsat-masks``) and
       its bad case
   * - C2
     - A deposit from sign-off's bench reaches inside the design, which the
       design check and CI's bench step refuse.
     - serious
     - Sign-off's bench is the locked bench with two patches and no deposit.
       The deposits form the project's own saturation bench, on the
       patched RTL and on the edited netlist by flop name.
     - sign-off ``design``, ``bench`` and ``equiv``; ``make
       clipsat-saturation`` and ``make clipsat-saturation-netlist`` and
       their bad cases on release 2.0
   * - L1
     - The spare gates, tie cells and tie nets are dont_touch in release
       2.0's database.
     - minor
     - The edit clears the flag on the spares and tie nets it changes, and
       sets it again after the route.
     - the edit's log; fault ``spare_input_on_tie``
   * - L2
     - The carry into bit 31 may be the counter's latest net.
     - moderate
     - Its path was timed (905 ps at SS against 753 ps required), and the
       detect does not use it.
     - ``make clipsat-timing``, sign-off ``slack``
   * - L3
     - Nothing compared release 2.0 as rebuilt with release 2.0 as
       released.
     - moderate
     - A digest of release 2.0's final layout is committed and held with
       ``[[rebuilt]]``.
     - sign-off ``rebuilt``; ``make grade-digest-bad``
   * - R1
     - The first edit, on the OR of bits 0 to 23, missed setup at SS by
       16 ps in sign-off on four count bits, because the late OR then drives
       the hold net's 290 ps spread to 64 pins.
     - serious
     - The detect takes the OR of bits 0 to 20, 63 ps earlier, builds bits 21
       to 31 from eleven spares, and puts the late input on the OAI22's
       fastest pin.
     - sign-off ``slack``; ``make clipsat-timing``
   * - R2
     - The edit's timing script extracted parasitics but timed without them,
       and the plan's first figures came from it.
     - serious
     - The script reads the extraction back through a SPEF. The plan's
       figures were taken again.
     - ``make clipsat-timing`` against sign-off's figures (record of the
       edit)
   * - R3
     - The edit's nets got guides on M2 to M4 only, but the detailed router
       took one of them (the QN of bit 29) up to M7, which the frozen check
       holds.
     - moderate
     - A net that reaches a held layer is routed again with that stretch
       blocked, and the script stops if one is still there.
     - sign-off ``frozen``; fault ``held_layer_free``
   * - R4
     - ``make signoff`` did not yet run release 2.1.
     - minor
     - It now ends with ``make clipsat-signoff``.
     - clean-clone ``make signoff``
   * - R5
     - The saturation bench visited no count that an all-ones detect missing
       one of bits 7 to 30 would stop at.
     - moderate
     - A run deposits 2^32 - 1 with each bit clear in turn and expects one
       more after a clipped write. A copy of the RTL whose detect leaves out
       bit 27 fails it.
     - ``make clipsat-saturation`` and ``-netlist`` (run ``bits``)
   * - R6
     - The tie nets and used spares were left without dont_touch.
     - minor
     - Set again after the route.
     - the edited database
   * - R7
     - The plan miscounted the loads that the write and the tie nets gain and
       lose.
     - minor
     - Counted again for the new edit.
     - specification (Edit)
   * - R8
     - Several queries took the last of several matches silently.
     - minor
     - Each stops unless exactly one match is found.
     - the edit script
   * - R9
     - The README had no masks for the change.
     - minor
     - The README's Release 2.1 section lists them from the comparison.
     - ``make clipsat-masks``

The review also proved, with a solver on the edited netlist's count cone,
that its next state equals the patched RTL's for every input, a core reset
in the cycle of a clipped write and scan mode included, and checked the
cone with unknown inputs from power-up. That proof is not a project check;
sign-off's ``equiv`` covers the same ground.

Release 3.0 review
------------------

The change request for the compact slice was reviewed before it was issued
(P1 to P5, with lesser points L1 to L4). The plan in the specification
(Release 3.0: the compact slice) and the first placed and routed trial made
from it (arrangement "centre", with the "pairs" arrangement beside it) were
then reviewed once more, with the request, the plan, the scripts, the trial
databases and their sign-off timing, power and drop, by a reviewer with no
part in them (R1 to R8). R1 and R4 changed the flow and R5 to R8 the checks
and records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Feed points counted over a 120 um die give four rows at y 0, 40, 80
       and 120 um, and the north and south rows lie off every M7 strap, so
       the drop check cannot run.
     - serious
     - The grid is counted and centred over the core: 4 x 3 points a rail on
       the compact core, release 1.0's 20 a rail unchanged.
     - ``make check-power-sources`` on every level and its bad case; the
       release 1.0, 2.0 and 2.1 configurations pass it unchanged
   * - P2
     - Two correction banks on one feed point load it with about 34 mA and
       would drop about 4.3%.
     - serious
     - Each bank stands on a feed point of its own; the drop was solved on
       two placed and routed arrangements before one was chosen.
     - the floorplan check (feed-point distance and sharing) and its bad
       case; sign-off ``ir``; runs/floorplan_compact.rst
   * - P3
     - A core sized from utilization is off the macro grid and the die
       falls outside any bound near 18,000 um2.
     - serious
     - The die is fixed at 150.0 x 120.0 um and the core at 145.152 x
       114.48 um from (2.16, 2.16).
     - sign-off ``goals`` (die area); the floorplan check and its bad case
       (die of 150.5 um)
   * - P4
     - The floorplan check holds 48% starting utilization, and release 1.0's
       placement density stops global placement at about 69% cell density.
     - serious
     - The slot replaces the 48% rule for this level, the check reports the
       utilization, and placement runs without padding at a density of 0.72.
     - ``make COMPACT=1 check-floorplan``; CI's placement of the compact
       slice
   * - P5
     - Release 2.1's RTL patch does not apply to release 1.1's pass control,
       so equivalence would have no reference.
     - serious
     - The compact slice carries its own saturation change on release 1.1's
       pass control.
     - sign-off ``equiv``; ``make compact-saturation`` and its bad case on
       release 1.1
   * - L1
     - A gap of under 10 um in front of a bank's pin face would be blocked,
       leaving no room for read registers and hold buffers.
     - minor
     - Such gaps are left open (none arises in the chosen arrangement).
     - the floorplan log's count of open gaps
   * - L2
     - The clock pin or its root buffer could land over a bank.
     - minor
     - The clock pin stands 8 um from the south-west bank's pin face, clear
       of every bank, with the root buffer beside it.
     - the floorplan check (pins behind banks) and its bad case
   * - L3
     - 271 tile pins need a north window.
     - minor
     - The north window between groups 0 and 1 is 27.6 um, about two M5
       tracks a pin.
     - the floorplan check (edges, layers, order)
   * - L4
     - The die-area bounds allowed more than the slot.
     - minor
     - The limits hold 17,999 to 18,001 um2.
     - sign-off ``goals``
   * - R1
     - Routing loaded the tree's database, not the one that the first hold
       repair wrote, so about 4,200 hold buffers never reached the layout and
       1,636 went in on the routed database instead.
     - serious
     - The compact settings route from ``cts_hold``; the second build reads
       +5.1 ps of hold after routing and adds 142 cells on the routed
       database.
     - the route log's database line; runs/closure_compact.rst
   * - R2
     - The last hold margin of 5 ps was less than the 4.7 ps that the flow
       and sign-off differed by on one input path.
     - minor
     - The hold ECO repairs to 10 ps at the fast corner.
     - sign-off ``slack`` at FF
   * - R3
     - Hold sessions with the fast corner alone cannot guard setup at the
       slow corner.
     - minor
     - The final stage reads setup at the slow corner from the extracted
       wires and stops below zero.
     - the final stage's log; sign-off ``slack`` at SS
   * - R4
     - Shared script changes stamp a new commit into every earlier release's
       views, so their rebuilt comparison fails.
     - serious
     - Every release was rebuilt, its views compared line by line apart from
       the stamp, and the restamped views committed.
     - sign-off ``rebuilt`` on all five levels
   * - R5
     - The compact level was in neither CI nor ``make signoff``, and its
       floorplan needed release 1.0 routed first.
     - serious
     - CI and ``make signoff`` run the compact slice; its pin order is read
       from release 1.0's committed abstract.
     - CI; ``make signoff``
   * - R6
     - The floorplan check passed a pin behind a bank, and its pin-order and
       feed-point parts had no bad case.
     - minor
     - The check fails a pin behind a bank; bad cases move a pin behind
       image bank 0, swap two east pins and move correction bank 5 6 um off
       its point.
     - sign-off ``faults`` (pin_behind_bank, pins_swapped,
       bank_off_feed_point)
   * - R7
     - Global routing of the trial had 3,183 gcell edges over capacity,
       about 45 times release 1.0's, mostly in the column of correction bank
       1, image bank 2 and correction bank 5.
     - minor
     - Placement with and without padding was placed, routed and timed, and
       the overflow is recorded with the choice; detailed routing ends with
       no violation.
     - runs/closure_compact.rst; sign-off ``routing``
   * - R8
     - The plan quoted sign-off's mean register arrival as insertion, cited
       a missing record, and misstated the keep-outs.
     - minor
     - The specification gives the project clock script's insertion and
       skew, the records exist, and the keep-outs read 2.16 um on both
       sides of a bank in x.
     - the clock-tree check; runs/floorplan_compact.rst

Release 3.1 review
------------------

The change request for the low-power compact slice was reviewed before it
was issued (L1 and L2, with lesser points M1 to M6 below). The plan in the
specification (Release 3.1: the low-power compact slice) and the first placed
and routed trial made from it were then reviewed once more, with the plan,
the RTL patch, the clock-tree stage, the kit's clock gate and bank views, the
trial databases, the activity bench and the sign-off configuration, by a
reviewer with no part in them (F1 to F5). F1 changed the bank activity bench,
F2 and F3 the clock-tree and floorplan stages, F4 the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A bank clock pin is 25 fF. The register gates' cell drives it with
       about 187 ps of slew at TT, and the leaf stage would swap it to
       ``ICGx3`` (66 ps) and place it at the middle of the macro, over
       sign-off's 60 ps, and late at 932 bank inputs.
     - serious
     - The bank gates are ``ICGx5``, left out of the leaf stage's swap and
       clustering and placed at the bank's clock pin, and the tree builder
       taps each one earlier by the gate's delay.
     - record Low-power slice gate trials: bank pin slew 34 to 38
       ps at TT; sign-off ``clocks``; the clock-tree check
   * - L2
     - A shared script change restamps every earlier level's views, and the
       five earlier ``[[rebuilt]]`` checks compare the stamp line.
     - serious
     - Every earlier level was rebuilt with the changed scripts, its views
       compared line by line apart from the stamp, and the restamped views
       committed.
     - sign-off ``rebuilt`` on all six levels; record Release 3.1
   * - M1
     - Six whole sign-offs in a row take about six hours, chain through
       ``[frozen]`` starts, and two side by side would crowd the memory.
     - minor
     - ``make signoff`` builds the six layouts in two streams side by side,
       runs the whole sign-offs one at a time and writes the time of each
       part.
     - ``make signoff`` (build/signoff_times.txt)
   * - M2
     - The power figure rests on the bank views' clock-edge energy, not on a
       measured array.
     - minor
     - The specification and README give it as sign-off's figure on these
       views.
     - specification, What the figure rests on
   * - M3
     - Forcing the bank gates on in core reset would only spend power, since
       the banks hold no reset state.
     - minor
     - The bank gates take no reset term.
     - the locked bench's reset runs; the four-state reset check
   * - M4
     - ``[frozen]`` holds pins, pin order and outline, but not the bank
       places or the M7 straps.
     - minor
     - The floorplan check holds both against release 3.0's final DEF, with
       a bank moved by one site and the straps moved as bad cases.
     - sign-off ``faults`` (bank_moved_one_site, held_straps_moved);
       ``make check-floorplan-held-bad``
   * - M5
     - The pair banks' equal pipeline enables could let synthesis merge two
       gates into one that drives pins 31.6 um apart.
     - minor
     - Each gate is an instance of ``bank_clock_gate`` with ``keep`` and
       ``dont_touch``, and the layout sets ``dont_touch`` on it and its
       output net from the floorplan on.
     - the netlist's 20 ``ICGx5`` cells; the activity bench on the final
       netlist
   * - M6
     - Moving the bank clocks early is capped by the 80 ps skew, which
       counts the bank pins.
     - minor
     - The bank pins stay near the registers' mean arrival (5 to 15 ps late
       at TT); hand taps that made them up to 28 ps early doubled the skew
       and were set aside.
     - the clock-tree check on the routed layout; sign-off ``clocks``
   * - F1
     - The activity bench took the accesses from the macros' own enables,
       which are the gates' enables, so an enable wider than the access
       passed: with the image banks' pipeline enable not qualified by the
       pass and the correction read enable taken from every valid entry, 12
       pins ran in 84% of the cycles, about 14 mW more, and every bench
       passed.
     - serious
     - The bench derives each pin's expected accesses from its own
       transactions, by pass, and fails a pin whose edges differ from them.
       The over-wide enables are a bad case.
     - ``make compact-lp-activity-wide-bad``; sign-off ``faults``
   * - F2
     - Tapping the bank gates through the tree builder gave every register
       a fifth tree level: insertion at SS rose from 294.5 to 325.6 ps, and
       the flow's latency spread at global route reached 85.9 ps.
     - minor
     - The specification states where the level went and gives every
       trial's insertion and skew from the clock-tree check. A second trial
       tapped the gates by hand with the builder on the registers alone: 10
       ps less insertion, but skew doubled to 59 ps and one bank found no
       early buffer within 60 um, so the final layout keeps the builder's
       taps (298 ps, 33 ps).
     - record Low-power slice gate trials; the clock-tree check on the
       routed layout
   * - F3
     - ``dont_touch`` was set on the bank gates only in the clock-tree
       stage, so placement's repair could resize a gate or buffer its
       output, and the tree would then take it for a register gate.
     - minor
     - The floorplan stage sets ``dont_touch`` on each bank gate and its
       output net.
     - the placed database (every bank gate ``ICGx5``, one load each)
   * - F4
     - The bank gates instantiated the kit cell in the bank wrappers, not
       behind a clock-gate wrapper.
     - minor
     - A wrapper ``bank_clock_gate`` holds the ``ICGx5`` cell, and the bank
       wrappers instantiate it.
     - sign-off ``structure`` and ``equiv``
   * - F5
     - The setting ``bank_gate_cell`` was read by no script.
     - minor
     - The clock-tree stage stops if a bank gate's cell differs from it.
     - the clock-tree stage's log

AHB-Lite mend review
--------------------

The mend of the two ``ahb_regs`` faults (specification, AHB-Lite mend) was
reviewed once, with the requirements, the plan, the interface description's
Transfers and Resets sections, the RTL patch and the plan of release 2.1's
edit, by a reviewer with no part in them, who worked the cases cycle by cycle
and in a small simulation of the mended and unmended RTL. N1 changed the RTL
patch and release 2.1's edit, and N2 to N6 the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - A ``DIAG_MAP0`` read waits with its acknowledge back. ``rst_n`` falls
       just before a ``clk`` edge, at which ``core_state`` splits into
       ``CORE_TAKEN`` and the map is cleared. At the next edge ``read_data``
       reloads from the cleared map, and the AHB-Lite side, which now takes
       the reset one ``hclk`` edge later, ends the read OKAY with 0.
     - serious
     - ``read_data`` loads only while ``core_rst_n`` is high. Release 2.1's
       edit puts the load's state decode through a second spare.
     - release 2.1 equivalence and the planted fault
       ``load_left_in_reset``; the core reset bench (``make
       ahbfix-reset-bad``)
   * - N2
     - The second flop now samples the first's asynchronous fall, so the
       assertion is synchronized by one flop only.
     - lesser
     - The plan gives the settling time (about 2.4 ns of the period) and why
       a second flop is not added.
     - specification, AHB-Lite mend
   * - N3
     - When ``rst_n`` falls in the second flop's setup window the AHB-Lite
       side acts at the third edge, and a core write taken before that edge
       gets OKAY and is dropped, where the unmended design answered ERROR.
     - lesser
     - The interface and the plan give the edge at which ``core_rst_h_n``
       falls, the edge at which the AHB-Lite side acts, and the dropped
       write.
     - the core reset bench
   * - N4
     - ``ahb_hresetn`` low at the edge that ends a zero-wait write's data
       phase drops the write, which the new wording of ``update_pending``
       seemed to keep.
     - lesser
     - The interface says that such a write is not taken. The RTL is
       unchanged.
     - interface, Resets
   * - N5
     - The plan's reason for keeping the ``clk`` side's asynchronous
       assertion did not cover a split at the first ``clk`` edge.
     - lesser
     - The plan names what leaves the ``clk`` side (acknowledge and read
       data) and why neither carries a split.
     - specification, AHB-Lite mend
   * - N6
     - The interface note on the unmended releases listed their outcomes
       inexactly.
     - lesser
     - The note lists the one-cycle ERROR, the partly loaded read and the
       dropped write.
     - interface, Resets
   * - N7
     - No simulation covered the changed reset timing or N1.
     - lesser
     - The core reset bench drives ``rst_n`` at offsets across an ``hclk``
       period, forces the split of N1, and checks the ERROR protocol.
     - ``make ahbfix-reset``, ``-grade``, ``-bad``
