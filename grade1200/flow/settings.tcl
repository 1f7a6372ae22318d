# FLOORPLAN
# The grade drops into release 1.0's place, so it keeps that layout's die,
# core and pins, and with them the M7 straps.
set outline_def $::env(OUTLINE_DEF)

# TIMING ECO
# The last violations are repaired on the routed database. The flow's
# extraction read the routed grade 17.5 ps better in setup than sign-off did
# (+29.4 against +11.9 ps), so the ECO repairs to 40 ps.
set final_source_stage eco
set eco_setup_margin 40
set eco_hold_margin 10
