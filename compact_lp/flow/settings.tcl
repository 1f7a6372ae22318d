# FLOORPLAN
# Release 3.0's slot, pins, bank places and grid stay, so the floorplan
# check holds the banks and M7 straps to its final layout.
set held_floorplan_def build/compact/pnr/projector.def

# TIMING ECO
# The hold sessions can't see setup at the slow corner, so the final
# database comes from rounds of setup and hold repair after the hold stage.
set final_source_stage rounds
set timing_rounds 3
