Low-power slice power
=====================

Release 3.1 gates the 20 bank clock pins (specification, Release 3.1: the
low-power compact slice). This record holds sign-off's power on the workload
at TT for release 3.0, the first placed and routed trial of the low-power
slice and its final layout, and each bank pin's activity on the workload.
The power runs are ``signoff run`` with ``power`` among the items: release
3.0's whole release run on commit 4bec57a, the first trial (run so_lp1, the
layout of commit 85294ab) and the final layout (run so_lp3, the layout of
commit 1053889). The tables were written by ``scripts/power_breakdown.py``
from each run's report and instance table.

Figures
-------

======================  ===========  ===========  =======  ======
figure                  release 3.0  first trial    final  change
======================  ===========  ===========  =======  ======
power_mw                      142.0        109.5    109.2   -32.8
internal_power_mw              68.1         35.7     35.6   -32.5
switching_power_mw             8.31         8.16     8.02   -0.29
leakage_power_mw               1.63         1.63     1.61   -0.02
clock_power_mw                 4.33         4.17     4.17   -0.17
sequential_power_mw            8.79         8.91     8.34   -0.46
combinational_power_mw         6.36         6.19     6.50    0.14
macro_power_mw                122.5         90.3     90.2   -32.3
workload_ns                 11981.1      11981.1  11981.1    0.00
======================  ===========  ===========  =======  ======

Sign-off's macro figure is the 12 banks' Liberty power plus the fixed
estimates of 4 mW an image bank and 6 mW a correction bank (64 mW). In
release 3.0 the banks' Liberty power was 58.5 mW: 56.5 mW on the clock pins
(1.345 pJ for each rising and falling edge, 2.83 mW a free-running pin at
1.05 GHz), 1.6 mW of leakage and 0.5 mW on the outputs.

By group
--------

Unnamed synthesis cells are counted with the unit whose registers their
fanout reaches most often, a heuristic. Clock tree buffers are the cells
that drive a clock pin, traced through the netlist.

================================================  ==============  =================  ==============  =================  ========  ===========  =========
group                                             release 3.0 mW  release 3.0 cells  first trial mW  first trial cells  final mW  final cells  change mW
================================================  ==============  =================  ==============  =================  ========  ===========  =========
g_image_bank[0].u_image_bank.u_sram                         3.00                  1            1.37                  1      1.37            1      -1.62
g_image_bank[1].u_image_bank.u_sram                         3.01                  1            1.38                  1      1.38            1      -1.63
g_image_bank[2].u_image_bank.u_sram                         2.97                  1            1.34                  1      1.34            1      -1.63
g_image_bank[3].u_image_bank.u_sram                         2.98                  1            1.35                  1      1.35            1      -1.63
image banks                                                 11.9                  4            5.44                  4      5.44            4      -6.51
g_correction_bank[0].u_correction_bank.u_regfile            5.82                  1            2.60                  1      2.59            1      -3.22
g_correction_bank[1].u_correction_bank.u_regfile            5.81                  1            2.58                  1      2.58            1      -3.22
g_correction_bank[2].u_correction_bank.u_regfile            5.81                  1            2.58                  1      2.58            1      -3.22
g_correction_bank[3].u_correction_bank.u_regfile            5.82                  1            2.59                  1      2.59            1      -3.22
g_correction_bank[4].u_correction_bank.u_regfile            5.84                  1            2.62                  1      2.62            1      -3.22
g_correction_bank[5].u_correction_bank.u_regfile            5.83                  1            2.61                  1      2.61            1      -3.22
g_correction_bank[6].u_correction_bank.u_regfile            5.83                  1            2.61                  1      2.61            1      -3.22
g_correction_bank[7].u_correction_bank.u_regfile            5.84                  1            2.62                  1      2.62            1      -3.22
correction banks                                            46.6                  8            20.8                  8      20.8            8      -25.8
fixed bank estimates                                        64.0                               64.0                         64.0                   -0.00
bank clock gates                                            0.00                  0            0.14                 20      0.14           20       0.14
register clock gates                                        1.38                573            1.36                573      1.39          572       0.02
clock tree buffers                                          2.96                197            2.67                220      2.63          163      -0.33
hold buffers                                                0.64              4,597            0.54              4,116      0.70        5,085       0.06
repair buffers                                              1.41              3,479            1.30              3,201      1.52        3,273       0.11
port buffers                                                0.19                655            0.19                651      0.19          649      -0.00
multiply lanes (g_lane)                                     3.00              5,352            3.06              5,319      2.57        5,315      -0.43
crossbar (u_read_crossbar)                                  1.14              3,203            1.15              3,201      1.11        3,202      -0.03
scatter-add (u_scatter_add)                                 3.11             10,118            3.12              9,904      3.07        9,835      -0.05
line-sum (u_line_sum)                                       1.84              7,377            1.83              7,411      1.84        7,414       0.01
tile port (u_tile_port)                                     0.88              4,065            0.88              4,053      0.87        4,060      -0.01
bank inputs and ties                                        0.23              1,778            0.30              1,779      0.23        1,788       0.01
other logic                                                 2.65              7,478            2.68              7,862      2.67        7,927       0.02
spare cells                                                 0.06                528            0.06                528      0.06          528       0.00
fill, decap and tap                                         0.00             36,305            0.00             36,657      0.00       37,082       0.00
total                                                      142.0             85,717           109.5             85,507     109.2       86,925      -32.8
================================================  ==============  =================  ==============  =================  ========  ===========  =========

Largest instances
-----------------

In every run the 12 banks are the 12 largest instances, the correction banks
first. Release 3.0's correction banks drew 5.81 to 5.84 mW each and its image
banks 2.97 to 3.01 mW, of which 5.65 and 2.83 mW were clock-pin energy. In the
final layout they draw 2.58 to 2.62 mW and 1.34 to 1.38 mW, of which 2.43 and
1.20 mW. The next are clock tree buffers at 0.03 to 0.05 mW each
(``clkbuf_leaf_6_clock_tap`` and ``clkbuf_leaf_31_clock_tap`` in the final
layout, ``clkbuf_0_clock_tap`` in release 3.0). The script prints the full
lists with ``--top``.

Bank activity
-------------

The project's bank activity bench (``make compact-lp-activity``) runs the
locked workload and counts, for each bank clock pin, the cycles in which the
bank is accessed on that clock, by pass. Every bank of a kind has the same
counts, over 12,557 cycles after reset.

====================  ========  ========  =========  =======  ========  =====  =======
pin                   forward   back      tile load  zeroing  drain     total  share
====================  ========  ========  =========  =======  ========  =====  =======
image ``clk``         5,216     0         128        0        0         5,344  42.6%
correction ``rclk``   0         5,214     0          0        128       5,342  42.5%
correction ``wclk``   0         5,214     0          128      128       5,470  43.6%
====================  ========  ========  =========  =======  ========  =====  =======

Expected against measured
-------------------------

A pin that runs only in its access cycles saves 2.69 pJ for each idle cycle.
Over the bench's 11.95 us that is 1.62 mW an image pin and read pin and 1.60
mW a write pin, 32.2 mW over the 20 pins. Sign-off measured 32.5 mW less
internal power in the banks' Liberty figures (58.5 to 26.2 mW) and 32.8 mW
less in all (142.0 to 109.2 mW). The gates themselves take 0.14 mW. The rest
of the difference lies in the logic: 488 more hold buffers than release 3.0
(+0.06 mW) and 34 fewer tree buffers (-0.33 mW), and the lanes' sizing
(-0.43 mW). Sign-off's activity window (11,981 ns) includes reset, which the
bench does not count.

The saving rests on the bank views' clock-edge energy, which does not depend
on the chip enable, on top of the fixed estimates. It is sign-off's figure
on these views, not a measured saving of the array.

Levers beyond the bank gates
----------------------------

With the bank clocks gated, the banks' fixed estimates (64 mW) and their
remaining clock energy (about 24.2 mW) make up 88.2 of the 109.2 mW. The logic
takes about 20 mW, spread over the scatter-add, lanes, clock tree, line-sum
and the rest at 3 mW or less each. The hold buffers, about 5,000 cells on the
banks' inputs, take 0.7 mW. The lever of the bank clock's arrival was tried
with the gate trials (Low-power slice gate trials). The first trial's bank
pins, 6 to 15 ps early, ended with 969 fewer hold buffers than the final
layout's (0.16 mW less), but its deeper register tree and other sizing left
it 0.29 mW above the final layout in all. Sizing that the flow's pessimistic extraction adds was not tried
(Low-power slice closure). The existing register gates take 1.4 mW with
their leaf copies, and their enables were not changed. No lever beyond the
bank gates was taken into the final layout.
