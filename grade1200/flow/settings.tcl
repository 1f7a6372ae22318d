# FLOORPLAN
# The grade drops into release 1.0's place, so it keeps that layout's die,
# core and pins, and with them the M7 straps.
set outline_def $::env(OUTLINE_DEF)

# TIMING ECO
# The last violations are repaired on the routed database.
set final_source_stage eco
