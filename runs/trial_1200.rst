Trial of release 1.1 at 833 ps
==============================

Release 1.1's patched RTL was synthesized unchanged against the grade's
constraints (833 ps) and taken through floorplan and placement in release
1.0's die and core, with its pins read back from release 1.0's final DEF
(``make GRADE=1200 place`` on commit 1dfd57c, 8 threads, 27 s for placement).
Scan flops, clock gates, the 5% OCV derates and 30 ps of setup uncertainty are
in. The clock is ideal at this stage.

Synthesis counted 39,969 cells and 10,768 registers. Its own estimate met
833 ps on the core paths by 3 ps and missed by 134 ps only on the held-word
path of the bus crossing, which the constraints bound to one period without
clock latency. The floorplan gave a starting utilization of 48.2% (6,418.8
um2 of cells and 3,691.8 um2 of banks in a core of 20,995.2 um2), and placement
with its repair 55%.

Paths
-----

``make GRADE=1200 path-classes`` times the placed design in functional mode
with ``scan_en`` held at 0, as sign-off does, and groups every endpoint within
42 ps (5% of the period) by the registers of its worst path:

::

    CLASSES place: 396 endpoints below 42 ps, 77 below 0
    CLASS   101      8.4  tile_rsp_ready -> u_tile_port.response_data_q[*]
    CLASS    85     27.3  u_line_sum.accumulate_set[*] -> u_line_sum.g_set[*].g_group[*].sums[*]
    CLASS    84    -48.7  g_lane[*].u_lane.s5_weight[*] -> g_lane[*].u_lane.product[*]
    CLASS    49    -54.1  g_lane[*].u_lane.product[*] -> u_scatter_add.s7_add[*]
    CLASS    28    -44.3  u_read_crossbar.g_lane[*].value[*] -> g_lane[*].u_lane.product[*]
    CLASS    13    -20.6  u_scatter_add.g_combine[*].s6_mid -> u_scatter_add.s7_add[*]
    CLASS    11     40.4  tile_rsp_ready -> u_tile_port.response_mem[*][*]
    CLASS     6    -31.2  u_tile_port.img_ce_q[*] -> u_pass_control.stalls[*]
    CLASS     5      1.3  u_scatter_add.s8_clip[*] -> u_pass_control.clips[*]
    CLASS     4     37.7  u_scatter_add.s7_take_s8 -> u_scatter_add.s8_sum[*]
    CLASS     3    -33.5  u_decompressor.read_pointer[*] -> u_decompressor.ent_index_q[*]
    CLASS     3     19.1  u_pass_control.back[*] -> u_pass_control.rows[*]
    worst slack max -54.05
    tns max -1667.86

The flow's own timing leaves ``scan_en`` free with the tile port's budget, and
then 5,875 endpoints fall within 42 ps, most of them through the scan enable's
buffer tree. Those paths are not functional and sign-off does not time them,
so the classes above hold ``scan_en``.

The worst path, a lane's product into the alias combine, spends 65 ps in the
scan flop's clock to output, 51 ps in its setup, and 650 ps in two rows of
full adders and a rippled carry, with no long wire:

::

    65.1   65.1 ^ g_lane[1].u_lane.product[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    45.7  258.5 v _52502_/SN (FAx1_ASAP7_75t_R)
    56.6  406.5 v _52503_/SN (FAx1_ASAP7_75t_R)
    ...
    35.9  804.0 ^ _52691_/Y (INVx1_ASAP7_75t_SL)
         752.1   data required time
         -54.1   slack (VIOLATED)

Findings
--------

* The places that the plan named are the ones that bind, but in another
  order. The multiply (112 endpoints, -48.7 ps) and the alias combine (62,
  -54.1 ps) fail. The two loops pass, the line sums with 27.3 ps and the
  scatter-add forward with 30.1 ps, because synthesis builds one add as fast
  as the clock asks. ``tile_rsp_ready`` passes by 8.4 ps, with no margin for
  routing.
* Two counters and one decode that the plan did not name fail by 31 to 34 ps:
  the stall counter behind the tile port's bank enables, and the
  decompressor's entry index behind its read pointer.
* The grade's plan in the specification (Release 2.0) follows from this: the
  multiply in two stages, the combine in two, one-hot early selects in both
  loops without splitting the add, the tile port's output stage, and the
  counter and decode fixed in place.
