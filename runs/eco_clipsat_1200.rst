Release 2.1 edit: saturating ``CLIPS`` in metal only
====================================================

``eco/clipsat/eco.tcl`` rewires eleven of release 2.0's spare cells so that
``CLIPS`` stops at 2^32 - 1 (``make clipsat-final``, 8 threads, 4 s for the
edit and its route). The figures come from the edit's log, from ``make
clipsat-timing`` (the flow's timer, one corner a session, with the extracted
wires read back), from two whole sign-off runs of ``projector_1200_clipsat``
and from the project's own checks. Release 2.0's figures are those of its
second whole sign-off (record Sign-off of the 1.2 GHz grade).

Plan against what was done
--------------------------

The plan was the specification's Release 2.1 section. The first edit followed
it: the OR of bits 0 to 23 into one OAI22 and a NOR2 and NAND2 detect of bits
24 to 31, eight spares and 21 nets. Its whole sign-off (``--record`` at
commit aa98000, layout of commit f84f319) ended SIGNOFF FAIL:

::

    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.016143 ns (at least 0), u_pass_control.clips[1]$_DFFE_PP_/QN
          to u_pass_control.clips[9]$_DFFE_PP_/D; 4 of 26630 endpoints miss, by 0.04648 ns in all
    ERROR faults       15 of 18 items passed
          error spare_moved: fails = 'goals' is not a check that can catch a fault

The plan's estimate of +55 ps had come from a timing script that extracted
the wires but timed without them (the router prints LPN-0014 for that). With
the wires read back, the flow read that edit at -46.5 ps. The hold net spreads
to 64 pins in up to 300 ps after the hold gate, so the detect's late input
must reach the gate by about 750 ps. The edit now takes the OR of bits 0 to
20, which settles 63 ps earlier, and builds bits 21 to 31 from spares:

* four NOR2 and one AOI22 with paired inputs AND the QN pins of bits 21 to 30
  in pairs, and an inverter gives bit 31;
* three NAND2 leave groups 21 to 24, 25 to 28 and 29 to 31 high while any bit
  is low;
* two OAI22 give the hold gate "no write or bits 0 to 24 all ones" and "no
  write or bits 25 to 31 all ones", with the OR of bits 0 to 20 on A1, the
  OAI22's fastest pin (+9.1 ps in the flow, against +3.8 ps on B2 and
  +7.4 ps on B1).

The router took the QN net of bit 29 up to M7 for 3 um, which the frozen
check holds as released. The script now routes any such net again with that
stretch of M7 blocked, exactly its own shape so that no neighbour moves, and
stops if a changed net is still there. One round cleared it. A planted copy
of the edit that also adds a cell took six rounds without clearing it, so the
loop is not a general cure (listed below).

Spares used
-----------

================  =====================  =====  ========  =========================================
role              spare                  group  distance  inputs
================  =====================  =====  ========  =========================================
ones_21           ``spare_6_NOR2x1_5``   6      19.3 um   QN of bits 21 and 22
ones_23           ``spare_6_NOR2x1_4``   6      15.0 um   QN of bits 23 and 24
not_ones_21       ``spare_6_NAND2x1_2``  6      0.8 um    ones_21, ones_23
ones_25           ``spare_0_NOR2x1_5``   0      16.4 um   QN of bits 25 and 26
ones_27           ``spare_0_NOR2x1_4``   0      14.7 um   QN of bits 27 and 28
not_ones_25       ``spare_0_NAND2x1_2``  0      0.9 um    ones_25, ones_27
ones_29           ``spare_6_AOI22x1_8``  6      9.6 um    QN of bits 29 and 30, paired
one_31            ``spare_6_INVx2_7``    6      11.1 um   QN of bit 31
not_ones_29       ``spare_6_NAND2x1_3``  6      2.1 um    ones_29, one_31
hold_low          ``spare_6_OAI22x1_9``  6      7.9 um    OR of bits 0 to 20, not_ones_21, write
hold_high         ``spare_0_OAI22x1_9``  0      19.5 um   write, not_ones_25, not_ones_29
================  =====================  =====  ========  =========================================

.. image:: eco_clipsat.png
   :width: 480

The picture (``make clipsat-picture``) shows the used spares in red with their
roles, the free spares of their groups in pink, the count's flops in blue,
the other cells that the changed nets join in orange, and the wires of the 27
rerouted nets by layer. The long runs north and south are the write and no
write nets, which reach the stage-10 logic and the row counter.

New paths
---------

Setup at SS and hold at FF, worst endpoint. The flow's figures are the
whole block's worst; the count's own paths are the worst setup paths after
the edit.

.. list-table::
   :header-rows: 1

   * - layout
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
     - worst new path's hold, flow
   * - release 2.0
     - +45.1 ps (count: +70.0 ps)
     - +60.4 ps
     - +16.9 ps
     - +15.0 ps
     - none
   * - first edit (OR of bits 0 to 23)
     - -46.5 ps
     - -16.1 ps
     - +16.9 ps
     - +15.0 ps
     - not read
   * - release 2.1 (OR of bits 0 to 20)
     - +9.1 ps
     - +40.2 ps
     - +16.9 ps
     - +15.0 ps
     - +104.9 ps

The flow reads the count's paths about 30 ps worse than sign-off does, as it
did on release 2.0 (+45.1 against +60.4 ps). Hold was read with the fast
corner alone in its session, as sign-off times it, and is the same before and
after the edit. The worst path now runs from the OR chain through
``spare_6_OAI22x1_9`` (44 ps), the hold gate (107 ps) and its buffer to
``clips[9]``.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup at SS
     - +60.4 ps
     - +40.2 ps
   * - hold at FF, TT, SS
     - +15.0, +28.1, +39.2 ps
     - +15.0, +28.1, +39.2 ps
   * - power
     - 165.1 mW
     - 165.1 mW
   * - IR drop, VDD and VSS
     - 2.36% and 2.35% (16.5 mV)
     - 2.36% and 2.35% (16.5 mV)
   * - clock latency and skew, sign-off
     - 272.6 ps, 21.7 ps
     - 272.6 ps, 21.7 ps
   * - routed clock, SS (``check-clock-tree-routed``)
     - 309.8 ps, skew 23.8 ps
     - 309.8 ps, skew 23.8 ps
   * - placed cells
     - 54,311
     - 54,311 (none added, removed, moved or resized)
   * - nets routed again
     - none
     - 27
   * - layers changed
     - none
     - M1 to M6 and V1 to V5 (11 masks); base layers, V6 and M7 as
       released

Release 2.1's figures are from its second whole sign-off (``--record`` at
commit 658e81d, layout of commit 4d309f8, 23 min 38 s). That run passed every
check but ``faults``, where the planted cell (``cell_added``) overlapped a
used spare and stopped the build's extraction; the fault now puts its buffer
in place of a decap cell. The release run is recorded in Release 2.1.

Sign-off
--------

The second whole run's worst setup path at SS is the new detect
(``timing/func/SS/setup.rpt``, times in ns)::

    Startpoint: u_pass_control.clips[1]$_DFFE_PP_
    Endpoint: u_pass_control.clips[9]$_DFFE_PP_
         4    4.7942    0.0525    0.0573    0.6874 v _049219_/Y (OR5x1_ASAP7_75t_SL)
         1    2.5158    0.0695    0.0413    0.7287 ^ spare_6_OAI22x1_9/Y (OAI22x1_ASAP7_75t_R)
        13   11.3447    0.0979    0.1028    0.8315 ^ _049132_/Y (AO33x2_ASAP7_75t_R)
        23   15.6903    0.1023    0.0758    0.9073 ^ rebuffer2020/Y (BUFx2_ASAP7_75t_L)
         1    0.5847    0.0244    0.0739    0.9812 ^ _049173_/Y (AO332x1_ASAP7_75t_R)
         1    0.5873    0.0144    0.0325    1.0137 ^ _049174_/Y (AND2x2_ASAP7_75t_R)
                                            1.0539   data required time
                                            0.0402   slack (MET)

and its other lines::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed   (30 of 30, and 20 of 20 control)
    PASS  ir           2 of 2 items passed   (VDD 2.3586 %, VSS 2.3533 %)

The parentheses above hold the items' texts, shortened. Its report gives
``nets_rerouted`` 27 and ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` 0.

Masks
-----

``make clipsat-masks`` compares release 2.0's GDS with release 2.1's cell by
cell and instance by instance:

::

    M1         19/0          3089       3089           0         75       0.0297  differs
    M2         20/0        245839     245865         196        247       1.2508  differs
    ...
    M6         60/0         15576      15578           4          8       0.4091  differs
    V6         65/0            50         50           0          0       0.0000  same
    M7         70/0          5284       5284           0          0       0.0000  same
    layers that differ: 11 (M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6)

Every layer below M1 (the base layers, GATE and V0 included) is the same.

Own checks
----------

``make clipsat-checks clipsat-checks-bad`` and the edit's own targets on the
final layout: the routed clock tree (309.8 ps and 23.8 ps at SS, as released),
SLVT 6.6% of 54,311, the grid tracks, scan shift on all 16 chains, the
four-state reset, no shape on M8, M9, V7 or V8, the views against flat timing
at every corner, the abstract read back, the floorplan against release 1.0's
outline, the feed points, the saturation bench on the patched RTL and the
edited netlist, the mask comparison and release 2.0's digest all passed, and
each bad case failed on its line.

Open or listed
--------------

* The held-layer loop cleared the edit's one M7 stretch in one round, but a
  different routing (a planted copy that adds a cell) did not clear in six.
  Any later edit must be checked by ``frozen`` again, as this one is.
* The flow reads the count's setup about 30 ps worse than sign-off; the plan's
  estimates rest on the flow.
* Eleven masks change. Holding M5 and M6 too would take routing the changed
  nets with every other net fixed and splicing the result, which was not
  tried.
