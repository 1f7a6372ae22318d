include = "signoff/projector_compact_lp.limits.toml"
design = "build/compact_lp/design.json"

# The placed layout can be read instead, with
# -D layout=build/compact_lp/pnr/place.def.
[vars]
layout = "build/compact_lp/pnr/projector.def"

# The design description is made from the low-power slice's sources and
# release 2.1's patched bench by make compact-lp-design.
[files]
synth = "build/compact_lp/synth/projector.v"
def = "$layout"
gds = "build/compact_lp/pnr/projector.gds"

# SLOT
# The start is release 3.0's final DEF. The low-power slice keeps its pins,
# their order and the outline, so the chip takes either slice in the same
# slot. The bank places and the M7 straps are held by the floorplan check.
[frozen]
start = "build/compact/pnr/projector.def"
keep = ["pins", "pin_order", "outline"]
reason = "the low-power slice replaces release 3.0 in the same 150 x 120 um slot of the accelerator, so its pins, their order and the outline stay, while the cells and the clock tree are placed again"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
# The low-power slice's views, kept in views/compact_lp/ and rebuilt by make
# compact-lp-views, beside release 3.0's.
[[rebuilt]]
committed = "views/compact_lp/projector.lef"
built = "build/compact_lp/views/projector.lef"

[[rebuilt]]
committed = "views/compact_lp/projector_*.lib"
built = "build/compact_lp/views/projector_*.lib"

[[rebuilt]]
committed = "views/compact_lp/projector_*.sdc"
built = "build/compact_lp/views/projector_*.sdc"

[[rebuilt]]
committed = "views/compact/projector.lef"
built = "build/compact/views/projector.lef"

[[rebuilt]]
committed = "views/compact/projector_*.lib"
built = "build/compact/views/projector_*.lib"

[[rebuilt]]
committed = "views/compact/projector_*.sdc"
built = "build/compact/views/projector_*.sdc"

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
# Feed points on the M7 straps on a 40 um grid counted and centred over the
# core, 12 a rail, standing in for the chip's bumps. The block below is
# generated from the low-power floorplan DEF by make COMPACT_LP=1 power-sources.
[power]
# BEGIN generated by scripts/power_sources.py from the floorplan DEF
sources.VDD = [
    ["M7", 14.435, 19.400], ["M7", 54.935, 19.400], ["M7", 95.435, 19.400], ["M7", 135.935, 19.400],
    ["M7", 14.435, 59.400], ["M7", 54.935, 59.400], ["M7", 95.435, 59.400], ["M7", 135.935, 59.400],
    ["M7", 14.435, 99.400], ["M7", 54.935, 99.400], ["M7", 95.435, 99.400], ["M7", 135.935, 99.400],
]
sources.VSS = [
    ["M7", 13.635, 19.400], ["M7", 54.135, 19.400], ["M7", 94.635, 19.400], ["M7", 135.135, 19.400],
    ["M7", 13.635, 59.400], ["M7", 54.135, 59.400], ["M7", 94.635, 59.400], ["M7", 135.135, 59.400],
    ["M7", 13.635, 99.400], ["M7", 54.135, 99.400], ["M7", 94.635, 99.400], ["M7", 135.135, 99.400],
]
# END generated

# DESIGN FAULTS
# Release 1.0's and release 1.1's hazards, planted with make compact-lp-fault on
# the low-power slice's copy of the sources, since its design description reads
# that copy and not rtl/. The named bench run must fail.
[[fault]]
name = "forward_without_compare"
build = "make compact-lp-fault FAULT=tests/faults/forward_without_compare.patch"
fails = "bench:run/test=hazards"

[[fault]]
name = "alias_combine_one_slot"
build = "make compact-lp-fault FAULT=tests/faults/alias_combine_one_slot.patch"
fails = "bench:run/test=limits"

[[fault]]
name = "tile_request_no_issue_stop"
build = "make compact-lp-fault FAULT=tests/faults/tile_request_no_issue_stop.patch"
fails = "bench:run/test=hazards"

[[fault]]
name = "rows_at_acceptance"
build = "make compact-lp-fault FAULT=tests/faults/rows_at_acceptance.patch"
fails = "bench:run/test=hazards"

[[fault]]
name = "map_write_no_wait"
build = "make compact-lp-fault FAULT=tests/faults/map_write_no_wait.patch"
fails = "bench:run/test=review"

[[fault]]
name = "request_cleared_by_bus_reset"
build = "make compact-lp-fault FAULT=tests/faults/request_cleared_by_bus_reset.patch"
fails = "bench:run/test=review"

[[fault]]
name = "clip_not_qualified"
build = "make compact-lp-fault FAULT=eco/clips/faults/clip_not_qualified.patch"
fails = "bench:run/test=clips"

[[fault]]
name = "clips_not_reset"
build = "make compact-lp-fault FAULT=eco/clips/faults/clips_not_reset.patch"
fails = "bench:run/test=clips"

[[fault]]
name = "clips_unmapped"
build = "make compact-lp-fault FAULT=eco/clips/faults/clips_unmapped.patch"
fails = "bench:run/test=clips"

# The saturation itself is out of the locked bench's reach, so the
# saturation bench catches a count that wraps and one that stops at 2^31 - 1.
[[fault]]
name = "clips_wraps"
build = "make compact-lp-fault FAULT=compact/faults/clips_wraps.patch"
command = "make -o build/compact_lp/src/rtl.done compact-lp-saturation"
says = "SATURATION FAIL: clips 0xffffffff -> 0x00000000 after 1 clipped write, expected 0xffffffff"

[[fault]]
name = "clips_stops_at_half"
build = "make compact-lp-fault FAULT=compact/faults/clips_stops_at_half.patch"
command = "make -o build/compact_lp/src/rtl.done compact-lp-saturation"
says = "SATURATION FAIL: clips 0x7fffffff -> 0x7fffffff after 1 clipped write, expected 0x80000000"

# An enable stuck on, an enable wider than the access or a gate left out
# changes no output, so the bank activity bench catches them: the pins
# concerned toggle in more cycles than the bench's own transactions call for.
[[fault]]
name = "bank_gate_always_on"
build = "make compact-lp-fault FAULT=compact_lp/faults/bank_gate_always_on.patch"
command = "make -o build/compact_lp/src/rtl.done compact-lp-activity"
says = "ACTIVITY FAIL: correction0 rclk edges"

[[fault]]
name = "bank_enable_too_wide"
build = "make compact-lp-fault FAULT=compact_lp/faults/enable_too_wide.patch"
command = "make -o build/compact_lp/src/rtl.done compact-lp-activity"
says = "ACTIVITY FAIL: image0 clk edges 10558 expected 5344"

# Mutant 14 of the default draw (a bank gate's test enable stuck at 1)
# survives the locked bench, which sees no output change; this bench
# catches it.
[[fault]]
name = "bank_gate_test_enable_on"
build = "make compact-lp-fault FAULT=compact_lp/faults/bank_gate_test_enable_on.patch"
command = "make -o build/compact_lp/src/rtl.done compact-lp-activity"
says = "ACTIVITY FAIL: correction1 wclk edges 12557 expected 5470"

[[fault]]
name = "bank_gate_left_out"
build = "make compact-lp-fault FAULT=compact_lp/faults/bank_gate_left_out.patch"
command = "make -o build/compact_lp/src/rtl.done compact-lp-activity"
says = "ACTIVITY FAIL: image0 clk edges"

# The AHB-Lite mend undone. The pending bit is caught by the locked bench's
# review run. The reset's clear, put back in the RTL, is caught by the
# crossing check on the placed netlist, which the fault's build writes as
# the layout.
[[fault]]
name = "pending_at_request"
build = "make compact-lp-fault FAULT=eco/ahbfix/faults/pending_at_request.patch"
fails = "bench:run/test=review"

[[fault]]
name = "reset_asserted_asynchronously"
build = "make compact-lp-fault FAULT=eco/ahbfix/faults/reset_asserted_asynchronously.patch && make COMPACT_LP=1 PNR_THREADS=4 -o build/compact_lp/src/rtl.done place && cp build/compact_lp/pnr/place.def build/compact_lp/pnr/projector.def"
fails = "crossings"
needs = ["build/compact/pnr/projector.def"]

# CHECK FAULTS
# The own checks on the low-power layout and sources, each run as make runs
# it with COMPACT_LP=1 on a copy whose input or built file is damaged. Every built
# prerequisite is named with -o, so that make never starts the layout flow
# in the copy.
[[fault]]
name = "slot_widened"
build = "python3 tests/cases/widen_die.py build/compact_lp/pnr/place.def build/compact_lp/pnr/place.def 0.5"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/place.odb check-floorplan"
says = "FAIL die 0.000 0.000 150.500 120.000 differs from the slot's"
needs = ["build/compact_lp/pnr/place.def", "build/compact_lp/pnr/floorplan.txt"]

[[fault]]
name = "bank_turned"
build = "python3 tests/faults/turn_instance.py build/compact_lp/pnr/place.def 'g_correction_bank[2].u_correction_bank.u_regfile' N"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/place.odb check-floorplan"
says = "FAIL correction bank 2 is R0"
needs = ["build/compact_lp/pnr/place.def", "build/compact_lp/pnr/floorplan.txt"]

[[fault]]
name = "pin_behind_bank"
build = "python3 tests/cases/edit_placed_def.py build/compact_lp/pnr/place.def build/compact_lp/pnr/place.def move-pin 'row_data[37]' 0 12"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/place.odb check-floorplan"
says = "FAIL port row_data[37] stands behind"
needs = ["build/compact_lp/pnr/place.def", "build/compact_lp/pnr/floorplan.txt"]

[[fault]]
name = "pins_swapped"
build = "python3 tests/cases/edit_placed_def.py build/compact_lp/pnr/place.def build/compact_lp/pnr/place.def swap-pins 'sum_data[0]' 'sum_data[1]'"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/place.odb check-floorplan"
says = "FAIL pin order on the right edge departs from views/projector.lef"
needs = ["build/compact_lp/pnr/place.def", "build/compact_lp/pnr/floorplan.txt"]

[[fault]]
name = "bank_off_feed_point"
build = "python3 tests/cases/edit_placed_def.py build/compact_lp/pnr/place.def build/compact_lp/pnr/place.def move-instance 'g_correction_bank[5].u_correction_bank.u_regfile' 6.048 0"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/place.odb check-floorplan"
says = "FAIL correction bank 5 stands 5.90 um from the nearest feed point"
needs = ["build/compact_lp/pnr/place.def", "build/compact_lp/pnr/floorplan.txt"]

[[fault]]
name = "feed_strap_moved"
build = "python3 tests/cases/move_strap.py build/compact_lp/pnr/floorplan.def build/compact_lp/pnr/floorplan.def"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/floorplan.odb check-power-sources"
says = "FAIL power sources in signoff/projector_compact_lp.toml differ"
needs = ["build/compact_lp/pnr/floorplan.def"]

[[fault]]
name = "clock_tree_missing"
build = "cp build/compact_lp/pnr/place.odb build/compact_lp/pnr/cts.odb"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/cts.odb check-clock-tree"
says = "FAIL no clock tree on clk"
needs = ["build/compact_lp/pnr/place.odb", "build/compact_lp/pnr/cts.odb"]

[[fault]]
name = "routed_clock_tree_missing"
build = "cp build/compact_lp/pnr/place.odb build/compact_lp/pnr/final.odb"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/final.odb check-clock-tree-routed"
says = "FAIL no clock tree on clk"
needs = ["build/compact_lp/pnr/place.odb", "build/compact_lp/pnr/final.odb"]

[[fault]]
name = "slvt_forced"
build = "python3 tests/cases/force_slvt.py build/compact_lp/views/projector.v build/compact_lp/views/projector.v"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/final.odb check-slvt"
says = "FAIL SLVT share"
needs = ["build/compact_lp/views/projector.v"]

[[fault]]
name = "scan_chain_broken"
build = "python3 tests/cases/break_scan_chain.py build/compact_lp/views/projector.v build/compact_lp/pnr/scan_chains.txt build/compact_lp/views/projector.v"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/final.odb check-scan-shift"
says = "SCAN chain 5 bit"
needs = ["build/compact_lp/views/projector.v", "build/compact_lp/pnr/scan_chains.txt"]

[[fault]]
name = "reset_dropped"
build = "make compact-lp-sources && python3 tests/cases/drop_reset.py build/compact_lp/checks/reset_fault build/compact_lp/src/rtl/line_sum.v && cp build/compact_lp/checks/reset_fault/line_sum.v build/compact_lp/src/rtl/line_sum.v"
command = "make COMPACT_LP=1 check-reset-x"
says = "RESET sum_valid is x"

[[fault]]
name = "grid_stripped"
build = "python3 tests/cases/strip_grid.py build/compact_lp/pnr/projector.def build/compact_lp/pnr/projector.def"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/final.odb grid-tracks"
says = "FAIL no grid shape on M5"
needs = ["build/compact_lp/pnr/projector.def"]

[[fault]]
name = "gds_upper_metal"
build = "python3 tests/make_gds_layer_case.py build/compact_lp/pnr/projector.gds build/compact_lp/pnr/projector.gds $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/projector.gds check-gds-layers"
says = "FAIL 1 shapes on 80/0 (M8)"
needs = ["build/compact_lp/pnr/projector.gds"]

[[fault]]
name = "view_timing_broken"
build = "python3 tests/cases/break_timing_model.py build/compact_lp/views/projector_ss.lib build/compact_lp/views/projector_ss.lib"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/final.odb -o build/compact_lp/views/projector_ss.lib -o build/compact_lp/views/projector_tt.lib -o build/compact_lp/views/projector_ff.lib -o build/compact_lp/views/projector.lef -o build/compact_lp/views/projector.v -o build/compact_lp/views/projector.spef check-views-timing"
says = "FAIL ss row_*: row_valid hold missing in the model"
needs = ["build/compact_lp/views/projector_ss.lib", "build/compact_lp/views/projector_tt.lib", "build/compact_lp/views/projector_ff.lib", "build/compact_lp/views/projector.lef", "build/compact_lp/views/projector.v", "build/compact_lp/views/projector.spef"]

[[fault]]
name = "view_pin_moved"
build = "python3 tests/cases/move_lef_pin.py build/compact_lp/views/projector.lef build/compact_lp/views/projector.lef"
command = "make COMPACT_LP=1 -o build/compact_lp/views/projector.lef -o build/tech/asap7_tech_7m.lef check-views-lef"
says = "FAIL row_valid on the east edge, expected west"
needs = ["build/compact_lp/views/projector.lef", "build/compact_lp/pnr/projector.def"]

[[fault]]
name = "bank_moved_one_site"
build = "python3 tests/cases/edit_placed_def.py build/compact_lp/pnr/place.def build/compact_lp/pnr/place.def move-instance 'g_image_bank[2].u_image_bank.u_sram' 0.054 0"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/place.odb check-floorplan"
says = "FAIL bank g_image_bank[2].u_image_bank.u_sram at"
needs = ["build/compact_lp/pnr/place.def", "build/compact_lp/pnr/floorplan.txt"]

[[fault]]
name = "held_straps_moved"
build = "python3 tests/cases/move_strap.py build/compact_lp/pnr/place.def build/compact_lp/pnr/place.def"
command = "make COMPACT_LP=1 -o build/compact_lp/pnr/place.odb check-floorplan"
says = "M7 straps differ from the"
needs = ["build/compact_lp/pnr/place.def", "build/compact_lp/pnr/floorplan.txt"]
