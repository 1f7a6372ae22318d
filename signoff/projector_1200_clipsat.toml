include = "signoff/projector_1200.limits.toml"
design = "build/eco/clipsat/design.json"

# The design description and the reference netlist are made from the
# patched sources by make clipsat-design and make clipsat-synth.
[files]
synth = "build/eco/clipsat/synth/projector.v"
def = "build/eco/clipsat/pnr/projector.def"
gds = "build/eco/clipsat/pnr/projector.gds"

# METAL-ONLY EDIT
# The start is release 2.0's final DEF, written from its final database in
# the same session. The edit reroutes 21 nets, whose old and new routes
# reach from M1 to M6, so only M7 and V6 are held.
[frozen]
start = "build/grade1200/pnr/projector.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M7", "V6"]
reason = "release 2.1 makes CLIPS saturate by rewiring release 2.0's spare cells in metal only, so every cell, fill cell, clock tree cell and pin stays where it was, and M7 and V6, which no changed net reaches, keep their shapes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["grade1200/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS BEYOND THE LIMITS
# The functional ports keep their budgets while the chains shift, since the
# scan flops' data pins stay timed whatever scan_en holds, and the resting
# chain ends keep the tile port's budget in functional mode.
[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["ratio_*", "sum_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.4]
output_ns = [0.0, 1.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# HAND-OFF VIEWS
# Release 2.1's views, kept in views/grade1200_clipsat/ and rebuilt by make
# clipsat-views, beside release 2.0's, which must rebuild unchanged too.
[[rebuilt]]
committed = "views/grade1200_clipsat/projector.lef"
built = "build/eco/clipsat/views/projector.lef"

[[rebuilt]]
committed = "views/grade1200_clipsat/projector_*.lib"
built = "build/eco/clipsat/views/projector_*.lib"

[[rebuilt]]
committed = "views/grade1200_clipsat/projector_*.sdc"
built = "build/eco/clipsat/views/projector_*.sdc"

[[rebuilt]]
committed = "views/grade1200/projector.lef"
built = "build/grade1200/views/projector.lef"

[[rebuilt]]
committed = "views/grade1200/projector_*.lib"
built = "build/grade1200/views/projector_*.lib"

[[rebuilt]]
committed = "views/grade1200/projector_*.sdc"
built = "build/grade1200/views/projector_*.sdc"

# Nothing else compares release 2.0 as rebuilt with release 2.0 as
# released, so a digest of its final layout is held too.
[[rebuilt]]
committed = "views/grade1200/layout_digest.txt"
built = "build/grade1200/views/layout_digest.txt"

# SEVEN-LAYER STACK
# The technology LEF is derived at build time from the kit's by dropping M8, M9, V7 and V8.
[platform]
lef = [
    "build/tech/asap7_tech_7m.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] tells an active transfer from IDLE or BUSY"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released by the two-flop reset synchronizers on clk and hclk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, so the tester drives the core reset directly during shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request_h", "u_ahb_regs.ack_core"]
reason = "request and acknowledge of the four-phase handshake between the AHB-Lite side and the core"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_write", "u_ahb_regs.held_word", "u_ahb_regs.held_data", "u_ahb_regs.read_data"]
reason = "held words, stable from before the request is raised until its acknowledge returns, captured only behind the synchronized request or acknowledge"

# POWER
# Feed points on the M7 straps at a 40 um pitch, standing in for the chip's
# bumps until integration gives their places. The edit keeps release 2.0's
# grid, and make clipsat-power-sources checks the block below against the
# edited layout's DEF.
[power]
# BEGIN generated by scripts/power_sources.py from the floorplan DEF
sources.VDD = [
    ["M7", 3.635, 6.960], ["M7", 44.135, 6.960], ["M7", 81.935, 6.960], ["M7", 122.435, 6.960],
    ["M7", 162.935, 6.960], ["M7", 3.635, 46.960], ["M7", 44.135, 46.960], ["M7", 81.935, 46.960],
    ["M7", 122.435, 46.960], ["M7", 162.935, 46.960], ["M7", 3.635, 86.960], ["M7", 44.135, 86.960],
    ["M7", 81.935, 86.960], ["M7", 122.435, 86.960], ["M7", 162.935, 86.960], ["M7", 3.635, 126.960],
    ["M7", 44.135, 126.960], ["M7", 81.935, 126.960], ["M7", 122.435, 126.960], ["M7", 162.935, 126.960],
]
sources.VSS = [
    ["M7", 2.835, 6.960], ["M7", 43.335, 6.960], ["M7", 83.835, 6.960], ["M7", 124.335, 6.960],
    ["M7", 162.135, 6.960], ["M7", 2.835, 46.960], ["M7", 43.335, 46.960], ["M7", 83.835, 46.960],
    ["M7", 124.335, 46.960], ["M7", 162.135, 46.960], ["M7", 2.835, 86.960], ["M7", 43.335, 86.960],
    ["M7", 83.835, 86.960], ["M7", 124.335, 86.960], ["M7", 162.135, 86.960], ["M7", 2.835, 126.960],
    ["M7", 43.335, 126.960], ["M7", 83.835, 126.960], ["M7", 124.335, 126.960], ["M7", 162.135, 126.960],
]
# END generated
