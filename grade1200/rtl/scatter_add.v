// Back-pass read-modify-write of the correction accumulators.
module scatter_add #(
  parameter LANES = 16
) (
  input                  clk,
  input  [127:0]         diag_map,
  input  [127:0]         mid_map,
  input  [6:0]           s6_word,
  input                  s7_valid,
  input                  s7_back,
  input                  s7_half,
  input  [6:0]           s7_word,
  input  [6:0]           s8_word,
  input                  s9_valid,
  input                  s9_back,
  input                  s9_half,
  input  [6:0]           s9_word,
  input                  s10_valid,
  input                  s10_back,
  input                  s10_half,
  input  [6:0]           s10_word,
  input                  s11_valid,
  input                  s11_back,
  input                  s11_half,
  input  [6:0]           s11_word,
  input  [LANES*24-1:0]  s7_product,
  input  [511:0]         correction_rdata,
  output                 correction_ren,
  output [6:0]           correction_raddr,
  output                 correction_wen,
  output [6:0]           correction_waddr,
  output [511:0]         correction_wdata,
  output                 s10_clipped
);

  // A position updates the banks when it carries a whole back entry.
  wire         s7_update;
  wire         s9_update;
  wire         s10_update;
  wire         s11_update;
  wire [383:0] slot_product;
  wire         match_s9;
  wire         match_s10;
  wire         match_s11;
  wire         take_s10;
  wire         take_s11;
  wire         take_s12;
  wire         take_read;
  wire         diag_flag;
  wire         mid_flag;

  reg  [399:0] s8_pair;
  reg  [415:0] s9_add;
  reg  [511:0] s9_read;
  reg  [511:0] s10_sum;
  reg  [15:0]  s10_clip;
  reg  [511:0] s11_sum;
  reg  [511:0] s12_sum;

  assign s7_update = s7_valid & s7_back & ((LANES == 16) | s7_half);
  assign s9_update = s9_valid & s9_back & ((LANES == 16) | s9_half);
  assign s10_update = s10_valid & s10_back & ((LANES == 16) | s10_half);
  assign s11_update = s11_valid & s11_back & ((LANES == 16) | s11_half);

  // CORRECTION READ
  assign correction_ren = s7_update;
  assign correction_raddr = s7_word;

  // ALIAS FLAGS
  // The mirror flag is needed a stage before the diagonal flag, so it is
  // looked up from the word one stage ahead of the read address.
  assign mid_flag = mid_map[s6_word];
  assign diag_flag = diag_map[s7_word];

  // PRODUCTS BY SLOT
  // With eight lanes the first half's products are held for one cycle and
  // the combine runs when the second half arrives.
  generate
    if (LANES == 16) begin : g_full
      assign slot_product = s7_product;
    end else begin : g_halves
      reg [LANES*24-1:0] first_half;
      always @(posedge clk) begin
        first_half <= s7_product;
      end
      assign slot_product = {s7_product, first_half};
    end
  endgenerate

  // ALIAS COMBINE
  // Slot (r,0,z) shares a diagonal voxel with (r+1,1,z), and (r,f,0) a
  // mid-plane voxel with (r,f,1). The sum takes two stages. The mirror pairs
  // A[t] = p[t] + m*p[MID(t)] are added first, and then A[t] + d*A[DIAG(t)].
  // This equals the four-term sum because A[DIAG(t)] holds p[MID(DIAG(t))],
  // the slot aliased to t by both flags. DIAG keeps the mirror bit and MID
  // flips only that bit, so MID(DIAG(t)) = DIAG(MID(t)) for all sixteen slots.
  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_combine
      localparam ROT = slot / 4;
      localparam DIAG = ((slot / 2) % 2 == 1) ? ((ROT + 3) % 4) * 4 + (slot % 2) : ((ROT + 1) % 4) * 4 + 2 + (slot % 2);
      localparam MID = slot + 1 - 2 * (slot % 2);

      reg         s7_mid;   // alias flags, one copy per slot for fanout
      reg         s8_diag;
      wire [24:0] own;
      wire [24:0] mid_term;
      wire [25:0] pair;
      wire [25:0] diag_term;

      always @(posedge clk) begin
        s7_mid <= mid_flag;
        s8_diag <= diag_flag;
      end

      // MIRROR PAIR
      assign own = {1'b0, slot_product[24*slot+23:24*slot]};
      assign mid_term = s7_mid ? {1'b0, slot_product[24*MID+23:24*MID]} : 25'd0;

      always @(posedge clk) begin
        s8_pair[25*slot+24:25*slot] <= own + mid_term;
      end

      // DIAGONAL PAIR
      assign pair = {1'b0, s8_pair[25*slot+24:25*slot]};
      assign diag_term = s8_diag ? {1'b0, s8_pair[25*DIAG+24:25*DIAG]} : 26'd0;

      always @(posedge clk) begin
        s9_add[26*slot+25:26*slot] <= pair + diag_term;
      end
    end
  endgenerate

  // READ REGISTER AND FORWARD SELECT
  // The word compares for the forward are made one stage ahead of the add,
  // and the youngest match wins.
  assign match_s9 = s9_update & (s9_word == s8_word);
  assign match_s10 = s10_update & (s10_word == s8_word);
  assign match_s11 = s11_update & (s11_word == s8_word);

  assign take_s10 = match_s9;
  assign take_s11 = ~match_s9 & match_s10;
  assign take_s12 = ~match_s9 & ~match_s10 & match_s11;
  assign take_read = ~match_s9 & ~match_s10 & ~match_s11;

  always @(posedge clk) begin
    s9_read <= correction_rdata;
  end

  // SATURATING ADD
  // Every slot has its own copy of the four one-hot selects, so that each
  // select drives only its slot's 32 operand bits and the loop through
  // s10_sum holds just the AND-OR and the add. A slot clips when its sum
  // passes 2^32 - 1, and its flag is loaded with the sum.
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_add
      reg         s9_take_s10;
      reg         s9_take_s11;
      reg         s9_take_s12;
      reg         s9_take_read;
      wire [31:0] operand;
      wire [32:0] total;

      always @(posedge clk) begin
        s9_take_s10 <= take_s10;
        s9_take_s11 <= take_s11;
        s9_take_s12 <= take_s12;
        s9_take_read <= take_read;
      end

      assign operand = ({32{s9_take_s10}} & s10_sum[32*slot+31:32*slot])
                     | ({32{s9_take_s11}} & s11_sum[32*slot+31:32*slot])
                     | ({32{s9_take_s12}} & s12_sum[32*slot+31:32*slot])
                     | ({32{s9_take_read}} & s9_read[32*slot+31:32*slot]);
      assign total = {1'b0, operand} + {7'd0, s9_add[26*slot+25:26*slot]};

      always @(posedge clk) begin
        s10_sum[32*slot+31:32*slot] <= total[32] ? 32'hffffffff : total[31:0];
        s10_clip[slot] <= total[32];
      end
    end
  endgenerate

  // IN-FLIGHT RESULTS
  // The writes of the three entries ahead land at or after this entry's
  // read, so their sums are kept until it reaches the add.
  always @(posedge clk) begin
    s11_sum <= s10_sum;
    s12_sum <= s11_sum;
  end

  // CORRECTION WRITE
  assign correction_wen = s10_update;
  assign correction_waddr = s10_word;
  assign correction_wdata = s10_sum;
  assign s10_clipped = |s10_clip;

endmodule
