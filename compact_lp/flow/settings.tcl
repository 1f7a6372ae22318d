# CLOCK TREE
# Each bank's clock pins pass a gate of their own (ICGx5). The tree leaves
# these gates out of the leaf stage and places each at its bank's clock pin.
set bank_gate_cell ICGx5_ASAP7_75t_L

# FLOORPLAN
# Release 3.0's slot, pins, bank places and grid stay, so the floorplan
# check holds the banks and M7 straps to its final layout.
set held_floorplan_def build/compact/pnr/projector.def
