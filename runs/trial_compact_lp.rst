Low-power slice gate trials
===========================

Each of the 20 bank clock pins of the low-power slice is driven by an
``ICGx5`` gate of its own (specification, Release 3.1: the low-power compact
slice, Bank gates). Three placed trials were run through the tree and the
first hold repair before routing, on release 3.0's floorplan, and the bank
pins were measured with ``scripts/bank_clocks.tcl`` at TT on the held tree
(``cts_hold``), wires estimated from placement. Insertion and skew are the
project's clock-tree check at SS on the same database, bank pins counted.

* First: the gates instantiated the kit cell in the bank wrappers, the tree
  stage placed them at the pin face and hung their clock pins on the tap
  beside the registers, and the builder balanced them (commit 85294ab).
* Hand taps: the builder worked on the registers alone, and each gate was
  then hung on the latest tree buffer within 60 um whose output arrived a
  gate delay and 10 ps before the registers' mean arrival at SS (script kept
  out of the release).
* Final: as the first, with the gates behind the ``bank_clock_gate`` wrapper
  and ``dont_touch`` on each gate and its output net from the floorplan on.

Figures
-------

=================================  ===============  ===============  ===============  ===========
figure                             first            hand taps        final            release 3.0
=================================  ===============  ===============  ===============  ===========
bank pin slew at TT                34.4 to 37.1 ps  34.4 to 37.4 ps  34.4 to 37.7 ps  18.1 to 23.1
bank pins less registers' mean     -14.6 to -6.5    -27.9 to +15.5   +5.3 to +14.8    -5.7 to +2.5
registers' mean arrival at TT      230.1 ps         209.5 ps         212.1 ps         206.4 ps
tree buffers (clock_tap), depth    212, 4 to 5      154, 4 to 5      155, 4 to 5      189, 4
flow insertion / spread at SS      325.6 / 74.2 ps  306.6 / 92.5 ps  309.2 / 73.8 ps  294.5 / 65.4
check insertion / skew at SS       310.1 / 29.8 ps  300.1 / 59.4 ps  298.0 / 33.1 ps
hold buffers after the tree        4,051            4,127            4,566            4,309
=================================  ===============  ===============  ===============  ===========

The first trial's check figures were taken on its final database with
placement estimates, after the held tree had been rebuilt, and the others on
the held tree itself. The bank gates' own delay at SS is 57 to 64 ps.

Reading
-------

* Slew. Every bank pin is driven within 38 ps at TT, against sign-off's
  60 ps, and the gate stands 2 to 4 um from its pin on the pin face.
* First trial. The builder reached the gated sinks a gate delay early by
  giving most registers a fifth level: 23 more buffers and 31 ps more
  insertion than release 3.0, with the bank pins 6 to 15 ps early.
* Hand taps. The only buffers that arrive a gate delay early enough are the
  third level's eight, 20 to 40 um from the banks, so the bank pins came 18
  to 28 ps early and skew doubled to 59 ps. Correction bank 3 found no such
  buffer within 60 um and took a leaf buffer 58 um away, 15.5 ps late.
  Insertion fell by 10 ps only. Set aside.
* Final. With the gates fixed from the floorplan on, placement changed and
  the builder needed 155 buffers. Skew is 33 ps and the bank pins are 5 to
  15 ps late against the registers, which costs about 260 hold buffers more
  than release 3.0 on the bank inputs (50 ps of input hold). The hold
  buffers take about 0.13 uW each on the workload, so this is worth less
  than 0.05 mW, and the 34 fewer tree buffers save more. Kept.

Congestion
----------

Release 3.0's global routing overflowed mostly in the column x 45 to 60 um,
where correction bank 1, image bank 2 and correction bank 5 stand. The
project's congestion script (``make congestion-column``) reads the last
global route saved in the routed database.

==========================  ===================  ===================  ===================
last global route           release 3.0          first trial          final
==========================  ===================  ===================  ===================
column x 45 to 60 um        4,514 on 2,993       4,283 on 3,193       3,482 on 2,794
rest of the die             172                  321                  313
M2 / M4 / M6 in the column  1,911 / 1,200 /      1,543 / 1,036 /      1,222 / 733 /
                            1,359                1,667                1,498
==========================  ===================  ===================  ===================

Tracks over capacity, on gcell edges. The overflow lies on the horizontal
layers, at the margins above and below the banks and in the two gaps between
them on M2 and M4, and over the banks on M6, where the straps take 47% of
the tracks as they do over the whole core. East-west buses cross the column:
``u_pass_control.back`` (402 nets), the scatter-add's write data to bank 5
(``u_scatter_add.s8_sum``, 278), the tile port's write data
(``u_tile_port.cor_wdata_q``, 186), the clock tree, ``scan_en``, and the read
data of correction banks 0, 1 and 4 and image bank 0 to the tile port's
response registers. Correction banks 1 and 5 face west while most of their
write data and read loads lie east of them, so those buses cross the bank
itself. The bank places and orientations and the grid are release 3.0's and
stay, so the final layout's placement alone took the column's overflow down
by about a fifth. Detailed routing ends with no violation on every trial.
