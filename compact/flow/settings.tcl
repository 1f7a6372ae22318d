# RELEASE 3.0: THE COMPACT SLICE
# Read after release 1.0's settings, it replaces only the values that the
# compact slice changes. See the specification, "Release 3.0: the compact
# slice".

# FLOORPLAN
# The accelerator's slot: a die of exactly 150.0 x 120.0 um, and the core
# 145.152 x 114.48 um from (2.16, 2.16), on the macro grid.
set fixed_outline {150.0 120.0 2.16 2.16 147.312 116.64}

# Every bank stands on a feed point of its own: the correction banks on the
# eight points of the north and south rows, the image banks on the four of
# the middle row. In the arrangement "centre" the two inner image banks face
# the crossbar between them; in "pairs" each faces the edge bank of its side.
set bank_arrangement centre
if {[info exists ::env(BANK_ARRANGEMENT)] && $::env(BANK_ARRANGEMENT) ne ""} {
    set bank_arrangement $::env(BANK_ARRANGEMENT)
}
set feed_pitch 40.0                     ;# the feed-point grid, counted and centred over the core
set feed_tolerance 5.0                  ;# a bank's centre from its feed point, at most
set core_aspect 1.268

# The pins keep the order along each edge of release 1.0's abstract, as
# handed to integration.
set pin_order_view views/projector.lef
set open_pin_gaps 1
set cut_blocked_rows 1
set pin_window_margin 1.08              ;# pins keep this far from a bank's corner

# PLACEMENT
# About 60% of the core at the start, counting cells and banks, against 48%
# for release 1.0. The cells take 7,137 um2 of the 10,283 um2 of rows left
# free by the banks, keep-outs and blockages (69.4%). A site of padding on
# each side would raise that to 80.5%, so the padding goes and the density
# is 0.72, which placed and routed with 20 ps more setup at SS.
set place_density 0.72
set place_pad 0

# Spare groups for metal-only fixes, about 1% of the cells, as in release
# 2.0. The kit has no MUX2, so AO22 with one of the inverters on its select
# stands in for one.
set spare_cells {
    SDFHx1_ASAP7_75t_R  1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R  2
    INVx2_ASAP7_75t_R   2
    AOI22x1_ASAP7_75t_R 1
    OAI22x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R  1
    BUFx4f_ASAP7_75t_R  1
}
set spare_groups 46

# CLOCK TREE
# Hold is repaired in sessions of their own that time the fast corner alone,
# as sign-off times it.
set hold_alone 1
set route_source_stage cts_hold

# TIMING ECO
# The extraction must reach the timer, or the ECO times the routed layout
# without its wires (LPN-0014). The flow's extraction reads about 19% more
# wire capacitance than sign-off's from the same rules, so its setup is
# pessimistic and the ECO repairs setup to zero in its own terms. Hold reads
# alike in both, and gets 10 ps.
set final_source_stage hold
set eco_extract_for_timing 1
set eco_setup_margin 0
set eco_hold_margin 10
