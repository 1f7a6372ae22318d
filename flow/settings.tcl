# TECHNOLOGY
set site_name asap7sc7p5t
set macro_grid_x 0.432                  ;# common multiple of the site and the M3, M5 pitches
set macro_grid_y 2.16                   ;# common multiple of the row and the M4 pitch
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set tap_master TAPCELL_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC* ICGx*_ASAP7_75t_R ICGx*_ASAP7_75t_SL}

# FLOORPLAN
set outline_def ""                      ;# a released layout whose die, core and pins are kept
set fixed_outline {}                    ;# die width and height, core x0 y0 x1 y1, in um, if not sized
set bank_arrangement bands              ;# bands: groups in north and south bands, image banks on the edges
set pin_order_view ""                   ;# a released abstract whose pin order along each edge is kept
set held_floorplan_def ""               ;# a released layout whose bank places and M7 straps are kept
set open_pin_gaps 0                     ;# leave narrow gaps in front of a bank's pin face unblocked
set cut_blocked_rows 0                  ;# drop row pieces, with their taps, that lie under a blockage
set core_utilization 0.48
set core_aspect 1.25                    ;# width over height
set core_margin 2.16
set image_bank_master fakeram7_128x64
set correction_bank_master fakeregfile_128x64
set logic_area_width 30.0               ;# between the two banks of a rotation group
set band_gap 0.0                        ;# image banks abut the bank bands
set halo_pin_side 2.16
set halo_other 1.08
set blockage_gap 10.0
set tap_distance 25.0

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set corner_pin_span 8.0                 ;# clk and rst_n beside the south-west bank

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.544                      ;# widest in the kit's width table
set m6_spacing 0.096
set m6_pitch 2.7
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 2.7
set macro_m5_width 0.216
set macro_m5_spacing 0.072
set macro_m5_pitch 1.08
set v6_cut_pitch 0.078                  ;# V6 spacing of the kit's deck, wider than the LEF's

# SCAN
set scan_chain_count 16
set scan_chain_clocks {clk 15 hclk 1}   ;# chains 0 to 14 on clk, chain 15 on hclk
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_swap_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_sync_stages {stage1 stage2}    ;# register names inside sync_2ff
set scan_excluded_instances {u_core_reset.* u_hclk_core_reset.*}

# PLACEMENT
set place_density 0.60
set place_pad 1                         ;# sites added left and right of each cell
set max_displacement {40 20}
set spare_cells {}                      ;# one spare group, by cell and count
set spare_groups 0

# CLOCK TREE
set clock_port clk
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set trunk_layers M6-M7
set trunk_width {M6:M7 0.16}
set cts_max_skew 30
set gate_leaf_cell ICGx3_ASAP7_75t_L
set gate_leaf_size 16
set bank_gate_cell ICGx5_ASAP7_75t_L    ;# the cell of a gate that drives a bank clock pin
set clock_ndr clock_double
set clock_wire_layer M5
set cts_cluster_size 20
set cts_cluster_diameter 40
set hold_margin 20                      ;# ps, at the fast corner
set hold_alone 0                        ;# repair hold in sessions of its own, with the fast corner alone
set route_source_stage cts              ;# the stage that routing starts from
set hold_setup_margin 20                ;# ps of setup slack that hold buffers must leave

# TIMING ECO
set final_source_stage route            ;# the stage that the final database is written from
set eco_setup_margin 5                  ;# ps at SS, with extracted parasitics
set eco_hold_margin 5                   ;# ps at FF
set eco_extract_for_timing 0            ;# time the ECO with the extracted wires (else without them)
set timing_rounds 0                     ;# rounds of setup then hold repair after the hold stage, at most

# ROUTING
set layer_adjustments {M2 0.45 M3 0.35 M4 0.30 M5 0.25 M6 0.20 M7 0.20}
set fill_cells {}
foreach vt {R L SL} {
    foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}

# CONSTRAINTS BY MODE
set mode_constraints {func constraints/func.sdc shift constraints/shift.sdc}

# LEVEL SETTINGS
# A level's settings files follow in order, and each replaces only the
# values it changes.
if {[info exists ::env(FLOW_SETTINGS)]} {
    foreach settings_file $::env(FLOW_SETTINGS) {
        source $settings_file
    }
}
