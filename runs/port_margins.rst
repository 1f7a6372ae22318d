Port margins
============

Whole sign-off run 4 (commit 97391cd) ended with setup +15.7 ps at SS and
hold +16.3 ps at FF. The worst setup path ran from ``tile_rsp_ready`` to
``u_tile_port.response_count[1]``, and the worst hold paths started at
``scan_in[15]`` and ``ratio_data[43]``. Port budgets count from the mean
clock arrival, so a port flop that is clocked early or late, or placed far
from its pin, pays for it in setup or in hold buffers. This record reads both
causes on the routed layout and fixes the one that was found.

Clock arrival and distance
--------------------------

The routed layout was timed with sign-off's parasitics, one corner a session.
For every flop that captures from an input port or launches to an output
port, the clock arrival (midway between early and late) was compared with
the mean over all core registers, and the distance from the port's pin to
the flop was measured along the timed path. The table is from the layout of
this record's fix, and run 4's layout differs from it by under 1 ps and
0.4 um in every column. The hclk flops of the AHB-Lite port are left out of
the arrival columns, because hclk has a tree of its own with a spread of
under 1 ps.

.. list-table::
   :header-rows: 1

   * - port group
     - flops
     - arrival against mean, SS (ps)
     - arrival against mean, FF (ps)
     - distance, median and largest (um)
   * - tile inputs
     - 457
     - -12.5 to +4.1
     - -10.1 to +5.6
     - 24.7, 48.7
   * - tile outputs
     - 130
     - -12.5 to +2.2
     - -10.1 to +3.5
     - 10.6, 27.4
   * - row inputs
     - 65
     - -5.9 to -4.0
     - -4.0 to -2.4
     - 4.6, 8.1
   * - ratio inputs
     - 39
     - -11.5 to +0.3
     - -6.5 to +1.1
     - 68.1, 131.7
   * - line-sum outputs
     - 129
     - -11.6 to +0.6
     - -6.6 to +1.4
     - 19.1, 48.7
   * - scan inputs
     - 16
     - -4.2 to +7.1
     - -2.5 to +6.5
     - 37.4, 87.0
   * - scan outputs
     - 16
     - -3.4 to +5.2
     - -1.9 to +6.2
     - 165.3, 190.2

Every port flop is clocked within 13 ps of the mean at both corners, inside
the register tree's own spread of -14 to +9 ps at SS. The row port's flops
stand within 8 um of its pins, and those of the tile and line-sum ports
within 50 um. The ratio inputs' far flops are the read-ahead slots behind
``ratio_valid``, and the scan ends lie where the chains were stitched by
location. None of these far paths is near its limit, so neither the tree nor
the placement was changed.

Cause
-----

The worst setup path was the only port path where setup and hold met:

.. code-block:: text

   tile_rsp_ready (in)                              773.6
   _69565_/SN (FAx1_ASAP7_75t_R)                   1056.7
   _69566_/Y (AND2x2_ASAP7_75t_R)                  1097.9
   hold12948/Y (BUFx2_ASAP7_75t_R)       26.2      1124.1
   u_tile_port.response_count[1]/D                 1124.1
   data required time                              1135.3
   slack (MET)                                       11.1

The hold buffer was placed by the hold repair at the global route, where the
parasitics are estimated. With extracted parasitics, the same endpoint keeps
48.6 ps of hold at FF with the buffer and so about 37 ps without it. Hold
repair may use a path's setup slack down to the setup margin it is given,
which was 0, so one buffer took 26 ps of setup that hold never needed. The
next port path had 40 ps of setup.

Fix
---

Both hold repairs, after the clock tree and at the global route, now keep
20 ps of setup slack (``hold_setup_margin``), the same margin that hold keeps.
The 20 ps hold margin is unchanged.

.. list-table::
   :header-rows: 1

   * - layout
     - setup, SS
     - hold, FF
     - worst setup path
     - hold buffers (tree, global route)
   * - run 4, hold repair keeps no setup
     - +15.7 ps
     - +16.3 ps
     - ``tile_rsp_ready`` to ``response_count[1]``
     - 4,020 and 369
   * - hold repair keeps 20 ps of setup
     - +28.4 ps
     - +15.3 ps
     - lane multiplier, ``value[0]`` to ``product[18]``
     - 4,021 and 417

The second row is sign-off's slack check alone (``--only slack``) on the
routed trial of commit 598a203, at every corner in both modes. The worst
tile path now has 27.0 ps of setup and the block's worst setup is a lane
multiplier. Cell area stayed at 11,815 um2 with the banks.

Hold stays about 5 ps under the repair margin, because the repair works on
global-route estimates. The worst hold ends at FF are scan shift paths
inside the scatter-add unit, ``scan_in[6]`` and ``scan_in[8]`` into their
first flops, and ``ratio_data[62]`` into its beat register, all between
+15.3 and +16.7 ps. Lowering the 20 ps margin was not tried.
