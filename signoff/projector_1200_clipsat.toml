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
# the same session. The saturation edit reroutes 27 nets and the AHB-Lite
# mend 12, whose old and new routes reach from M1 to M6, so only M7 and V6
# are held.
[frozen]
start = "build/grade1200/pnr/projector.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M7", "V6"]
reason = "release 2.1 makes CLIPS saturate and mends the AHB-Lite side by rewiring release 2.0's spare cells and one flop's clear in metal only, so every cell, fill cell, clock tree cell and pin stays where it was, and M7 and V6, which no changed net reaches, keep their shapes"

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
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_hclk_core_reset.stage1"]
modes = ["func"]
reason = "rst_n clears both flops of the clk reset synchronizer and the first flop of the hclk one asynchronously, and both release through two flops. The hclk copy asserts through its second flop at an hclk edge, so the AHB-Lite side sees the core reset at one edge in every flop. The core's flops take core_rst_n as a synchronous reset that clears them while it is held"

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

# FAULTS OF THE EDIT
# Each is planted in the edit script and builds the edited layout again from
# release 2.0's final database, which make takes as it stands.
[[fault]]
name = "edit_left_out"
patch = "eco/clipsat/faults/edit_left_out.patch"
build = "make -o build/grade1200/pnr/final.odb build/eco/clipsat/pnr/final.odb"
command = "make clipsat-saturation-netlist"
says = "SATURATION FAIL: clips 0xffffffff -> 0x00000000 after 1 clipped write, expected 0xffffffff"
needs = ["build/grade1200/pnr/final.odb", "build/grade1200/pnr/scan_chains.txt"]

[[fault]]
name = "detect_without_bit_31"
patch = "eco/clipsat/faults/detect_without_bit_31.patch"
build = "make -o build/grade1200/pnr/final.odb build/eco/clipsat/pnr/final.odb"
command = "make clipsat-saturation-netlist"
says = "SATURATION FAIL"
needs = ["build/grade1200/pnr/final.odb", "build/grade1200/pnr/scan_chains.txt"]

[[fault]]
name = "spare_input_on_tie"
patch = "eco/clipsat/faults/spare_input_on_tie.patch"
build = "make -o build/grade1200/pnr/final.odb build/eco/clipsat/pnr/final.odb"
fails = "equiv"
needs = ["build/grade1200/pnr/final.odb", "build/grade1200/pnr/scan_chains.txt"]

[[fault]]
name = "spare_moved"
patch = "eco/clipsat/faults/spare_moved.patch"
build = "make -o build/grade1200/pnr/final.odb build/eco/clipsat/pnr/final.odb"
fails = "frozen"
needs = ["build/grade1200/pnr/final.odb", "build/grade1200/pnr/scan_chains.txt"]

[[fault]]
name = "spare_resized"
patch = "eco/clipsat/faults/spare_resized.patch"
build = "make -o build/grade1200/pnr/final.odb build/eco/clipsat/pnr/final.odb"
fails = "frozen"
needs = ["build/grade1200/pnr/final.odb", "build/grade1200/pnr/scan_chains.txt"]

[[fault]]
name = "cell_added"
patch = "eco/clipsat/faults/cell_added.patch"
build = "make -o build/grade1200/pnr/final.odb build/eco/clipsat/pnr/final.odb"
fails = "frozen"
needs = ["build/grade1200/pnr/final.odb", "build/grade1200/pnr/scan_chains.txt"]

[[fault]]
name = "held_layer_free"
patch = "eco/clipsat/faults/held_layer_free.patch"
build = "make -o build/grade1200/pnr/final.odb build/eco/clipsat/pnr/final.odb"
fails = "frozen"
needs = ["build/grade1200/pnr/final.odb", "build/grade1200/pnr/scan_chains.txt"]

# The AHB-Lite edit with its reset move, its read-data gate or its STATUS
# rewiring left out.
[[fault]]
name = "reset_clear_left_on"
patch = "eco/ahbfix/faults/clear_left_on_reset.patch"
build = "make -o build/grade1200/pnr/final.odb build/eco/clipsat/pnr/final.odb"
fails = "crossings"
needs = ["build/grade1200/pnr/final.odb", "build/grade1200/pnr/scan_chains.txt"]

[[fault]]
name = "load_left_in_reset"
patch = "eco/ahbfix/faults/load_left_in_reset.patch"
build = "make -o build/grade1200/pnr/final.odb build/eco/clipsat/pnr/final.odb"
fails = "equiv"
needs = ["build/grade1200/pnr/final.odb", "build/grade1200/pnr/scan_chains.txt"]

[[fault]]
name = "status_gate_left_out"
patch = "eco/ahbfix/faults/status_gate_left_out.patch"
build = "make -o build/grade1200/pnr/final.odb build/eco/clipsat/pnr/final.odb"
fails = "equiv"
needs = ["build/grade1200/pnr/final.odb", "build/grade1200/pnr/scan_chains.txt"]

# The pending bit's mend undone in the patched RTL, caught by the locked
# bench's review run.
[[fault]]
name = "pending_at_request"
build = "make clipsat-fault FAULT=eco/ahbfix/faults/pending_at_request.patch"
fails = "bench:run/test=review"

# The saturation rule planted in the patched RTL: the locked bench never
# reaches 2^32 - 1, so the saturation bench catches it. The copy of the
# sources is taken as it stands, or make would copy it afresh.
[[fault]]
name = "partial_increment"
build = "make clipsat-fault FAULT=eco/clipsat/faults/partial_increment.patch"
command = "make -o build/eco/clipsat/src/rtl.done clipsat-saturation"
says = "SATURATION FAIL"

[[fault]]
name = "detect_without_bit_27"
build = "make clipsat-fault FAULT=eco/clipsat/faults/detect_without_bit_27.patch"
command = "make -o build/eco/clipsat/src/rtl.done clipsat-saturation"
says = "SATURATION FAIL: bits: bit 27 clear"

# CHECK FAULTS
# The own checks that run on the edited layout, its views or the patched
# sources, each run as make runs it on a copy whose input or built file is
# damaged. Every built prerequisite is named with -o, so that make never
# starts the layout flow in the copy.
[[fault]]
name = "gds_upper_metal"
build = "python3 tests/make_gds_layer_case.py build/eco/clipsat/pnr/projector.gds build/eco/clipsat/pnr/projector.gds $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"
command = "make GRADE=1200 ECO=clipsat -o build/eco/clipsat/pnr/projector.gds check-gds-layers"
says = "FAIL 1 shapes on 80/0 (M8)"
needs = ["build/eco/clipsat/pnr/projector.gds"]

[[fault]]
name = "scan_chain_broken"
build = "python3 tests/cases/break_scan_chain.py build/eco/clipsat/views/projector.v build/eco/clipsat/pnr/scan_chains.txt build/eco/clipsat/views/projector.v"
command = "make GRADE=1200 ECO=clipsat -o build/eco/clipsat/pnr/final.odb check-scan-shift"
says = "SCAN chain 5 bit"
needs = ["build/eco/clipsat/views/projector.v"]

[[fault]]
name = "reset_dropped"
build = "python3 tests/cases/drop_reset.py build/eco/clipsat/checks/reset_fault build/eco/clipsat/src/rtl/line_sum.v && cp build/eco/clipsat/checks/reset_fault/line_sum.v build/eco/clipsat/src/rtl/line_sum.v"
command = "make GRADE=1200 ECO=clipsat -o build/eco/clipsat/src/rtl.done check-reset-x"
says = "RESET sum_valid is x"

[[fault]]
name = "slvt_forced"
build = "python3 tests/cases/force_slvt.py build/eco/clipsat/views/projector.v build/eco/clipsat/views/projector.v"
command = "make GRADE=1200 ECO=clipsat -o build/eco/clipsat/pnr/final.odb check-slvt"
says = "FAIL SLVT share"
needs = ["build/eco/clipsat/views/projector.v"]

[[fault]]
name = "routed_clock_tree_missing"
build = "cp build/grade1200/pnr/place.odb build/eco/clipsat/pnr/final.odb"
command = "make GRADE=1200 ECO=clipsat -o build/eco/clipsat/pnr/final.odb check-clock-tree-routed"
says = "FAIL no clock tree on clk"
needs = ["build/grade1200/pnr/place.odb", "build/eco/clipsat/pnr/final.odb"]

[[fault]]
name = "grid_stripped"
build = "python3 tests/cases/strip_grid.py build/eco/clipsat/pnr/projector.def build/eco/clipsat/pnr/projector.def"
command = "make GRADE=1200 ECO=clipsat -o build/eco/clipsat/pnr/final.odb grid-tracks"
says = "FAIL no grid shape on M5"
needs = ["build/eco/clipsat/pnr/projector.def"]

[[fault]]
name = "feed_strap_moved"
build = "python3 tests/cases/move_strap.py build/eco/clipsat/pnr/projector.def build/eco/clipsat/pnr/projector.def"
command = "make clipsat-power-sources"
says = "FAIL power sources in signoff/projector_1200_clipsat.toml differ"
needs = ["build/eco/clipsat/pnr/projector.def"]

[[fault]]
name = "outline_widened"
build = "python3 tests/cases/widen_die.py build/eco/clipsat/pnr/projector.def build/eco/clipsat/pnr/projector.def"
command = "make clipsat-floorplan"
says = "FAIL die 0.000 0.000 166.752 133.920 differs from"
needs = ["build/eco/clipsat/pnr/projector.def", "build/grade1200/pnr/floorplan.txt", "build/pnr/projector.def"]

[[fault]]
name = "view_timing_broken"
build = "python3 tests/cases/break_timing_model.py build/eco/clipsat/views/projector_ss.lib build/eco/clipsat/views/projector_ss.lib"
command = "make GRADE=1200 ECO=clipsat -o build/eco/clipsat/pnr/final.odb -o build/eco/clipsat/views/projector_ss.lib -o build/eco/clipsat/views/projector_tt.lib -o build/eco/clipsat/views/projector_ff.lib -o build/eco/clipsat/views/projector.lef -o build/eco/clipsat/views/projector.v -o build/eco/clipsat/views/projector.spef check-views-timing"
says = "FAIL ss row_*: row_valid hold missing in the model"
needs = ["build/eco/clipsat/views/projector_ss.lib", "build/eco/clipsat/views/projector_tt.lib", "build/eco/clipsat/views/projector_ff.lib", "build/eco/clipsat/views/projector.lef", "build/eco/clipsat/views/projector.v", "build/eco/clipsat/views/projector.spef"]

[[fault]]
name = "view_pin_moved"
build = "python3 tests/cases/move_lef_pin.py build/eco/clipsat/views/projector.lef build/eco/clipsat/views/projector.lef"
command = "make GRADE=1200 ECO=clipsat -o build/eco/clipsat/views/projector.lef -o build/tech/asap7_tech_7m.lef check-views-lef"
says = "FAIL row_valid on the east edge, expected west"
needs = ["build/eco/clipsat/views/projector.lef", "build/eco/clipsat/pnr/projector.def"]

[[fault]]
name = "mask_layer_moved"
build = "python3 tests/cases/move_gds_shape.py build/eco/clipsat/pnr/projector.gds build/eco/clipsat/pnr/projector.gds M7 $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"
command = "make -o build/eco/clipsat/pnr/projector.gds -o build/grade1200/pnr/projector.gds clipsat-masks"
says = "FAIL M7"
needs = ["build/eco/clipsat/pnr/projector.gds", "build/grade1200/pnr/projector.gds"]
