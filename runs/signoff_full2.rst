Whole sign-off runs 2 to 4
==========================

All three runs read the layout with the grid of the record Power grid for
point feeds and the line-sum select of commit 7880155 (38,871 synthesized
cells).

Run 2, commit 2e70eaa
---------------------

``signoff run signoff/projector.toml --record`` took about 9 minutes and ended
with one failure::

    FAIL  electrical   12 of 13 items passed, 163 s
      fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Setup was +11.2 ps and hold +8.6 ps, and the drop 2.17% on VDD and 2.09% on
VSS. After placement ``rst_n`` drove one buffer. Repair after the clock tree
took that buffer away and hung the two reset-synchronizer flops and the
scan-mode bypass gate on the port itself, next to a new load buffer. The
place stage now sets ``dont_touch`` on every net between a port and its
buffer, and ``rst_n`` again drives one buffer.

Run 3, commit fd85959
---------------------

The same command on the rebuilt layout took about 8.5 minutes and passed.
A run on commit daa3d22, before the clock-gate assertions, gave the same
figures::

    PASS  slack        42 of 42 items passed, 194 s
    PASS  clocks       16 of 16 items passed, 499 s
    PASS  ir           2 of 2 items passed, 503 s
    SIGNOFF PASS projector: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

=========================  ================  ================
figure                     run 1 (745db54)   run 3 (fd85959)
=========================  ================  ================
setup slack, SS            +34.8 ps          +53.4 ps
hold slack, FF             +8.2 ps           +6.8 ps
static drop VDD / VSS      13.63% / 13.03%   2.17% / 2.09%
power on the workload      141.6 mW          141.5 mW
clock latency / skew       255 / 18.1 ps     268 / 23.5 ps
cell area                  7,923 um2         7,887 um2
=========================  ================  ================

The worst setup path runs from ``s5_weight`` to ``product`` inside a
multiply lane. The worst hold path at FF runs from ``scan_in[15]`` to a scan
input in ``u_ahb_regs`` in functional mode, and the worst functional one from
``ratio_data[43]`` into the ratio buffer (+15.5 ps at TT). Both are port paths
whose minimum delay of 0 ps counts from the mean clock arrival. Hold can read 4 to 6 ps
worse once the block is timed flat in the chip, so +6.8 ps was too thin.

Run 4, commit 97391cd
---------------------

Hold is now repaired to a margin of 20 ps at the fast corner (10 before).
Timing runs on rebuilt layouts gave, at sign-off:

============  ==========  ==========
hold margin   setup, SS   hold, FF
============  ==========  ==========
10 ps         +53.4 ps    +6.8 ps
15 ps         +26.5 ps    +10.5 ps
20 ps         +15.7 ps    +16.3 ps
============  ==========  ==========

The hold buffers on the input ports also delay their setup paths, and the
worst setup path at 20 ps runs from ``tile_rsp_ready`` to the response count
of the tile port. A margin of 20 ps was taken, which leaves both margins near
16 ps. The whole run with ``--record`` passed, and its verdict lines are in
``runs/signoff_full2.txt``::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS projector: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Setup is +15.7 ps, hold +16.3 ps, the drop 2.17% on VDD and 2.09% on VSS,
power 141.6 mW, clock latency 268 ps and skew 23.2 ps, and cell area
8,050 um2 (7,887 before).

The project's own checks ran on the layouts of runs 3 and 4 with sign-off's
parasitics (``make checks checks-bad``). On run 4: clock insertion 301.0 ps
and skew 27.3 ps at SS on the routed database, SLVT 6.3% of 48,707 cells,
all 16 scan chains shift clean, and no control output is unknown after each
reset. Each bad case failed as intended.

What was not checked
--------------------

Sign-off's DRC passes on a sample of this die, not on all of it. Its report
of run 4 says that the deck's 258 rules ran on 48 of the die's 238 windows of
10 um, so the other 190 windows were not checked. Inside those windows the
banks are black boxes taken as their LEF pins, and 90,529 markers in 13 rules
that stock blocks break too are not judged. No run of this record drew other
windows (``--seed``). ASAP7 has no LVS deck, so sign-off's LVS traced the
GDS's metal and vias to the cells' pins and extracted no device.
