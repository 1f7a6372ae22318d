// Top of the projector slice.
module projector #(
  parameter LANES = 16
) (
  input          clk,
  input          rst_n,
  input  [63:0]  row_data,
  input          row_valid,
  output         row_ready,
  input  [63:0]  ratio_data,
  input          ratio_valid,
  output         ratio_ready,
  output [127:0] sum_data,
  output         sum_valid,
  input          sum_ready,
  input          tile_req_valid,
  output         tile_req_ready,
  input          tile_req_write,
  input  [9:0]   tile_req_addr,
  input  [127:0] tile_req_wdata,
  output         tile_rsp_valid,
  input          tile_rsp_ready,
  output [127:0] tile_rsp_rdata,
  input          hclk,
  input          ahb_hresetn,
  input          ahb_hsel,
  input  [7:0]   ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata,
  input          scan_en,
  input          scan_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // RESETS
  wire           core_rst_n;
  wire           core_rst_h_n;

  // ENTRIES
  wire           ent_valid;
  wire           ent_ready;
  wire [10:0]    ent_index;
  wire [7:0]     ent_weight;
  wire           ent_back;
  wire [15:0]    ent_mask;
  wire           ent_first;
  wire           ent_last;

  // CONFIGURATION
  wire           cfg_enable;
  wire [127:0]   diag_map;
  wire [127:0]   mid_map;
  wire           cfg_write_pending;
  wire           cfg_apply;
  wire [31:0]    count_rows;
  wire [31:0]    count_entries;
  wire [31:0]    count_stalls;
  wire [31:0]    count_clips;
  wire           s10_clipped;

  // QUEUES AND TILE PORT
  wire           set_free;
  wire           sum_claim;
  wire           set_ready;
  wire           ratio_claim;
  wire           tile_hold;
  wire           tile_grant;
  wire [3:0]     img_ce;
  wire           img_we;
  wire [6:0]     img_addr;
  wire [63:0]    img_wdata;
  wire [7:0]     cor_ren;
  wire [6:0]     cor_raddr;
  wire [7:0]     cor_wen;
  wire [6:0]     cor_waddr;
  wire [127:0]   cor_wdata;

  // CONTROL PIPE
  wire           s1_back;
  wire           s1_half;
  wire [3:0]     s1_slot;
  wire [15:0]    s1_mask;
  wire           s2_valid;
  wire           s2_back;
  wire           s2_half;
  wire [6:0]     s2_word;
  wire           s3_valid;
  wire           s3_back;
  wire           s3_first;
  wire           s3_half;
  wire           s4_valid;
  wire           s4_back;
  wire           s4_last;
  wire           s4_half;
  wire [7:0]     s4_weight;
  wire           s6_valid;
  wire           s6_back;
  wire           s6_half;
  wire [6:0]     s6_word;
  wire           s7_valid;
  wire           s7_back;
  wire           s7_first;
  wire           s7_last;
  wire           s7_half;
  wire [6:0]     s7_word;
  wire [6:0]     s8_word;
  wire           s9_valid;
  wire           s9_back;
  wire           s9_half;
  wire [6:0]     s9_word;
  wire           s10_valid;
  wire           s10_back;
  wire           s10_half;
  wire [6:0]     s10_word;
  wire           s11_valid;
  wire           s11_back;
  wire           s11_half;
  wire [6:0]     s11_word;

  // DATAPATH
  wire [255:0]        image_rdata;
  wire [511:0]        correction_rdata;
  wire [255:0]        s4_ratio;
  wire [LANES*4-1:0]  s4_select;
  wire [LANES-1:0]    s5_lane_on;
  wire [LANES*16-1:0] s5_value;
  wire [LANES*24-1:0] s7_product;
  wire                correction_ren;
  wire [6:0]          correction_raddr;
  wire                correction_wen;
  wire [6:0]          correction_waddr;
  wire [511:0]        correction_wdata;

  // GATED CLOCKS
  wire           lane_clock_enable;
  wire           scatter_clock_enable;
  wire           lane_clk;
  wire           scatter_clk;

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_hclk_core_reset (
    .clk       (hclk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_h_n)
  );

  // CONFIGURATION
  ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_rst_h_n      (core_rst_h_n),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .cfg_enable        (cfg_enable),
    .diag_map          (diag_map),
    .mid_map           (mid_map),
    .cfg_write_pending (cfg_write_pending),
    .cfg_apply         (cfg_apply),
    .count_rows        (count_rows),
    .count_entries     (count_entries),
    .count_stalls      (count_stalls),
    .count_clips       (count_clips)
  );

  // ROW PORT
  // Five beats of read-ahead carry two one-entry rows of long codes between
  // long rows without a bubble.
  row_decompressor #(
    .DEPTH (5)
  ) u_decompressor (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .row_data   (row_data),
    .row_valid  (row_valid),
    .row_ready  (row_ready),
    .ent_valid  (ent_valid),
    .ent_ready  (ent_ready),
    .ent_index  (ent_index),
    .ent_weight (ent_weight),
    .ent_back   (ent_back),
    .ent_mask   (ent_mask),
    .ent_first  (ent_first),
    .ent_last   (ent_last)
  );

  // ISSUE AND CONTROL PIPE
  pass_control #(
    .LANES (LANES)
  ) u_pass_control (
    .clk                  (clk),
    .core_rst_n           (core_rst_n),
    .ent_valid            (ent_valid),
    .ent_ready            (ent_ready),
    .ent_index            (ent_index),
    .ent_weight           (ent_weight),
    .ent_back             (ent_back),
    .ent_mask             (ent_mask),
    .ent_first            (ent_first),
    .ent_last             (ent_last),
    .cfg_enable           (cfg_enable),
    .cfg_write_pending    (cfg_write_pending),
    .cfg_apply            (cfg_apply),
    .tile_hold            (tile_hold),
    .tile_grant           (tile_grant),
    .set_free             (set_free),
    .sum_claim            (sum_claim),
    .set_ready            (set_ready),
    .ratio_claim          (ratio_claim),
    .s1_back              (s1_back),
    .s1_half              (s1_half),
    .s1_slot              (s1_slot),
    .s1_mask              (s1_mask),
    .s2_valid             (s2_valid),
    .s2_back              (s2_back),
    .s2_half              (s2_half),
    .s2_word              (s2_word),
    .s3_valid             (s3_valid),
    .s3_back              (s3_back),
    .s3_first             (s3_first),
    .s3_half              (s3_half),
    .s4_valid             (s4_valid),
    .s4_back              (s4_back),
    .s4_last              (s4_last),
    .s4_half              (s4_half),
    .s4_weight            (s4_weight),
    .s6_valid             (s6_valid),
    .s6_back              (s6_back),
    .s6_half              (s6_half),
    .s6_word              (s6_word),
    .s7_valid             (s7_valid),
    .s7_back              (s7_back),
    .s7_first             (s7_first),
    .s7_last              (s7_last),
    .s7_half              (s7_half),
    .s7_word              (s7_word),
    .s8_word              (s8_word),
    .s9_valid             (s9_valid),
    .s9_back              (s9_back),
    .s9_half              (s9_half),
    .s9_word              (s9_word),
    .s10_valid            (s10_valid),
    .s10_back             (s10_back),
    .s10_half             (s10_half),
    .s10_word             (s10_word),
    .s11_valid            (s11_valid),
    .s11_back             (s11_back),
    .s11_half             (s11_half),
    .s11_word             (s11_word),
    .lane_clock_enable    (lane_clock_enable),
    .scatter_clock_enable (scatter_clock_enable),
    .count_rows           (count_rows),
    .count_entries        (count_entries),
    .count_stalls         (count_stalls),
    .s10_clipped          (s10_clipped),
    .count_clips          (count_clips)
  );

  // CLOCK GATES
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_scatter_gate (
    .clk         (clk),
    .enable      (scatter_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (scatter_clk)
  );

  // INDEX PERMUTATION
  // With eight lanes, lane j carries replica or slot 8h+j in half h.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_permute
      localparam [3:0] LANE_INDEX = lane;

      index_permute u_permute (
        .clk        (lane_clk),
        .lane       ({LANE_INDEX[3] | s1_half, LANE_INDEX[2:0]}),
        .s1_slot    (s1_slot),
        .s1_mask    (s1_mask),
        .s1_back    (s1_back),
        .s4_select  (s4_select[4*lane+3:4*lane]),
        .s5_lane_on (s5_lane_on[lane])
      );
    end
  endgenerate

  // IMAGE BANKS
  // Only forward entries read the image banks, and with eight lanes only in
  // half 0, since the macro holds its read data until the next access.
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_image_bank
      image_bank u_image_bank (
        .clk        (clk),
        .tile_sel   (tile_grant),
        .pipe_ce    (s2_valid & ~s2_back & ~s2_half),
        .pipe_addr  (s2_word),
        .tile_ce    (img_ce[bank]),
        .tile_we    (img_we),
        .tile_addr  (img_addr),
        .tile_wdata (img_wdata),
        .rdata      (image_rdata[64*bank+63:64*bank])
      );
    end
  endgenerate

  // CORRECTION BANKS
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_correction_bank
      correction_bank u_correction_bank (
        .clk        (clk),
        .tile_sel   (tile_grant),
        .pipe_ren   (correction_ren),
        .pipe_raddr (correction_raddr),
        .pipe_wen   (correction_wen),
        .pipe_waddr (correction_waddr),
        .pipe_wdata (correction_wdata[64*bank+63:64*bank]),
        .tile_ren   (cor_ren[bank]),
        .tile_raddr (cor_raddr),
        .tile_wen   (cor_wen[bank]),
        .tile_waddr (cor_waddr),
        .tile_wdata (cor_wdata[64*(bank%2)+63:64*(bank%2)]),
        .rdata      (correction_rdata[64*bank+63:64*bank])
      );
    end
  endgenerate

  // CROSSBAR AND LANES
  read_crossbar #(
    .LANES (LANES)
  ) u_read_crossbar (
    .clk         (lane_clk),
    .image_rdata (image_rdata),
    .s4_ratio    (s4_ratio),
    .s4_back     (s4_back),
    .s4_select   (s4_select),
    .s5_value    (s5_value)
  );

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      multiply_lane u_lane (
        .clk        (lane_clk),
        .s5_value   (s5_value[16*lane+15:16*lane]),
        .s4_weight  (s4_weight),
        .s5_lane_on (s5_lane_on[lane]),
        .s7_product (s7_product[24*lane+23:24*lane])
      );
    end
  endgenerate

  // FORWARD LINE SUMS
  // A set is held 13 cycles beyond its row. Five sets would lose a cycle
  // where five rows of 14 entries or four of 10 follow each other, which
  // release 1.1 served with five at 12 cycles, so the grade takes six.
  line_sum #(
    .LANES (LANES),
    .SETS  (6)
  ) u_line_sum (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .s6_valid   (s6_valid),
    .s6_back    (s6_back),
    .s6_half    (s6_half),
    .s7_valid   (s7_valid),
    .s7_back    (s7_back),
    .s7_first   (s7_first),
    .s7_last    (s7_last),
    .s7_half    (s7_half),
    .s7_product (s7_product),
    .sum_claim  (sum_claim),
    .set_free   (set_free),
    .sum_data   (sum_data),
    .sum_valid  (sum_valid),
    .sum_ready  (sum_ready)
  );

  // BACK RATIOS
  ratio_buffer #(
    .LANES (LANES)
  ) u_ratio_buffer (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .ratio_data  (ratio_data),
    .ratio_valid (ratio_valid),
    .ratio_ready (ratio_ready),
    .ratio_claim (ratio_claim),
    .set_ready   (set_ready),
    .s3_valid    (s3_valid),
    .s3_back     (s3_back),
    .s3_first    (s3_first),
    .s3_half     (s3_half),
    .s4_valid    (s4_valid),
    .s4_back     (s4_back),
    .s4_last     (s4_last),
    .s4_half     (s4_half),
    .s4_ratio    (s4_ratio)
  );

  // SCATTER-ADD
  scatter_add #(
    .LANES (LANES)
  ) u_scatter_add (
    .clk              (scatter_clk),
    .diag_map         (diag_map),
    .mid_map          (mid_map),
    .s6_word          (s6_word),
    .s7_valid         (s7_valid),
    .s7_back          (s7_back),
    .s7_half          (s7_half),
    .s7_word          (s7_word),
    .s8_word          (s8_word),
    .s9_valid         (s9_valid),
    .s9_back          (s9_back),
    .s9_half          (s9_half),
    .s9_word          (s9_word),
    .s10_valid        (s10_valid),
    .s10_back         (s10_back),
    .s10_half         (s10_half),
    .s10_word         (s10_word),
    .s11_valid        (s11_valid),
    .s11_back         (s11_back),
    .s11_half         (s11_half),
    .s11_word         (s11_word),
    .s7_product       (s7_product),
    .correction_rdata (correction_rdata),
    .correction_ren   (correction_ren),
    .correction_raddr (correction_raddr),
    .correction_wen   (correction_wen),
    .correction_waddr (correction_waddr),
    .correction_wdata (correction_wdata),
    .s10_clipped      (s10_clipped)
  );

  // TILE PORT
  tile_port u_tile_port (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .tile_req_valid (tile_req_valid),
    .tile_req_ready (tile_req_ready),
    .tile_req_write (tile_req_write),
    .tile_req_addr  (tile_req_addr),
    .tile_req_wdata (tile_req_wdata),
    .tile_rsp_valid (tile_rsp_valid),
    .tile_rsp_ready (tile_rsp_ready),
    .tile_rsp_rdata (tile_rsp_rdata),
    .tile_hold      (tile_hold),
    .tile_grant     (tile_grant),
    .img_ce         (img_ce),
    .img_we         (img_we),
    .img_addr       (img_addr),
    .img_wdata      (img_wdata),
    .img_rdata      (image_rdata),
    .cor_ren        (cor_ren),
    .cor_raddr      (cor_raddr),
    .cor_wen        (cor_wen),
    .cor_waddr      (cor_waddr),
    .cor_wdata      (cor_wdata),
    .cor_rdata      (correction_rdata)
  );

endmodule
