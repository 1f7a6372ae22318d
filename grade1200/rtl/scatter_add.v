// Back-pass read-modify-write of the correction accumulators.
module scatter_add #(
  parameter LANES = 16
) (
  input                  clk,
  input  [127:0]         diag_map,
  input  [127:0]         mid_map,
  input                  s5_valid,
  input                  s5_back,
  input                  s5_half,
  input  [6:0]           s5_word,
  input  [6:0]           s6_word,
  input                  s7_valid,
  input                  s7_back,
  input                  s7_half,
  input  [6:0]           s7_word,
  input                  s8_valid,
  input                  s8_back,
  input                  s8_half,
  input  [6:0]           s8_word,
  input                  s9_valid,
  input                  s9_back,
  input                  s9_half,
  input  [6:0]           s9_word,
  input  [LANES*24-1:0]  s6_product,
  input  [511:0]         correction_rdata,
  output                 correction_ren,
  output [6:0]           correction_raddr,
  output                 correction_wen,
  output [6:0]           correction_waddr,
  output [511:0]         correction_wdata,
  output                 s8_clipped
);

  // A position updates the banks when it carries a whole back entry.
  wire         s5_update;
  wire         s7_update;
  wire         s8_update;
  wire         s9_update;
  wire [383:0] slot_product;
  wire         match_s7;
  wire         match_s8;
  wire         match_s9;
  wire         diag_flag;
  wire         mid_flag;

  reg  [415:0] s7_add;
  reg  [511:0] s7_read;
  reg          s7_take_s8;
  reg          s7_take_s9;
  reg          s7_take_s10;
  reg          s7_take_read;
  reg  [511:0] s8_sum;
  reg  [15:0]  s8_clip;
  reg  [511:0] s9_sum;
  reg  [511:0] s10_sum;

  assign s5_update = s5_valid & s5_back & ((LANES == 16) | s5_half);
  assign s7_update = s7_valid & s7_back & ((LANES == 16) | s7_half);
  assign s8_update = s8_valid & s8_back & ((LANES == 16) | s8_half);
  assign s9_update = s9_valid & s9_back & ((LANES == 16) | s9_half);

  // CORRECTION READ
  assign correction_ren = s5_update;
  assign correction_raddr = s5_word;

  // ALIAS FLAGS
  assign diag_flag = diag_map[s5_word];
  assign mid_flag = mid_map[s5_word];

  // PRODUCTS BY SLOT
  // With eight lanes the first half's products are held for one cycle and
  // the combine runs when the second half arrives.
  generate
    if (LANES == 16) begin : g_full
      assign slot_product = s6_product;
    end else begin : g_halves
      reg [LANES*24-1:0] first_half;
      always @(posedge clk) begin
        first_half <= s6_product;
      end
      assign slot_product = {s6_product, first_half};
    end
  endgenerate

  // ALIAS COMBINE
  // Slot (r,0,z) shares a diagonal voxel with (r+1,1,z), and (r,f,0) a
  // mid-plane voxel with (r,f,1).
  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_combine
      localparam ROT = slot / 4;
      localparam DIAG = ((slot / 2) % 2 == 1) ? ((ROT + 3) % 4) * 4 + (slot % 2) : ((ROT + 1) % 4) * 4 + 2 + (slot % 2);
      localparam MID = slot + 1 - 2 * (slot % 2);
      localparam DIAG_MID = DIAG + 1 - 2 * (DIAG % 2);

      reg         s6_diag;  // alias flags, one copy per slot for fanout
      reg         s6_mid;
      wire [25:0] own;
      wire [25:0] diag_term;
      wire [25:0] mid_term;
      wire [25:0] both_term;

      always @(posedge clk) begin
        s6_diag <= diag_flag;
        s6_mid <= mid_flag;
      end

      assign own = {2'b00, slot_product[24*slot+23:24*slot]};
      assign diag_term = s6_diag ? {2'b00, slot_product[24*DIAG+23:24*DIAG]} : 26'd0;
      assign mid_term = s6_mid ? {2'b00, slot_product[24*MID+23:24*MID]} : 26'd0;
      assign both_term = (s6_diag & s6_mid) ? {2'b00, slot_product[24*DIAG_MID+23:24*DIAG_MID]} : 26'd0;

      always @(posedge clk) begin
        s7_add[26*slot+25:26*slot] <= own + diag_term + mid_term + both_term;
      end
    end
  endgenerate

  // READ REGISTER AND FORWARD SELECT
  // The word compares for the stage-8 forward are made here, one stage early,
  // and the youngest match wins.
  assign match_s7 = s7_update & (s7_word == s6_word);
  assign match_s8 = s8_update & (s8_word == s6_word);
  assign match_s9 = s9_update & (s9_word == s6_word);

  always @(posedge clk) begin
    s7_read <= correction_rdata;
    s7_take_s8 <= match_s7;
    s7_take_s9 <= ~match_s7 & match_s8;
    s7_take_s10 <= ~match_s7 & ~match_s8 & match_s9;
    s7_take_read <= ~match_s7 & ~match_s8 & ~match_s9;
  end

  // SATURATING ADD
  // A slot clips when its sum passes 2^32 - 1; its flag is loaded with the
  // sum and read with the write that stores it.
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_add
      wire [31:0] operand;
      wire [32:0] total;

      assign operand = ({32{s7_take_s8}} & s8_sum[32*slot+31:32*slot])
                     | ({32{s7_take_s9}} & s9_sum[32*slot+31:32*slot])
                     | ({32{s7_take_s10}} & s10_sum[32*slot+31:32*slot])
                     | ({32{s7_take_read}} & s7_read[32*slot+31:32*slot]);
      assign total = {1'b0, operand} + {7'd0, s7_add[26*slot+25:26*slot]};

      always @(posedge clk) begin
        s8_sum[32*slot+31:32*slot] <= total[32] ? 32'hffffffff : total[31:0];
        s8_clip[slot] <= total[32];
      end
    end
  endgenerate

  // IN-FLIGHT RESULTS
  // The writes of the three entries ahead land at or after this entry's
  // read, so their sums are kept until it reaches stage 8.
  always @(posedge clk) begin
    s9_sum <= s8_sum;
    s10_sum <= s9_sum;
  end

  // CORRECTION WRITE
  assign correction_wen = s8_update;
  assign correction_waddr = s8_word;
  assign correction_wdata = s8_sum;
  assign s8_clipped = |s8_clip;

endmodule
