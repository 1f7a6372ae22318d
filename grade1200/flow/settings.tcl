# FLOORPLAN
# The grade drops into release 1.0's place, so it keeps that layout's die,
# core and pins, and with them the M7 straps.
set outline_def $::env(OUTLINE_DEF)

# PLACEMENT
# Spare groups for metal-only fixes, about 1% of the cells. The kit has no
# MUX2, so AO22 with one of the inverters on its select stands in for one.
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

# CELLS
# AO32 cells are barred, as in the grade's synthesis: the router times their
# minimum delay 13 ps shorter than sign-off's timer on the grade's
# sum_ready path, which the timing views would carry.
lappend dont_use_cells AO32x*_ASAP7*

# CONSTRAINTS BY MODE
set mode_constraints {func grade1200/constraints/func.sdc shift constraints/shift.sdc}

# TIMING ECO
# The last violations are repaired on the routed database. The flow's
# extraction read the routed grade 17.5 ps better in setup than sign-off did
# (+29.4 against +11.9 ps), so the ECO repairs to 40 ps.
set final_source_stage eco
set eco_setup_margin 40
set eco_hold_margin 10
