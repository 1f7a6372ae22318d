// Entry issue, the control pipe to stage 11, bank hand-over and the counters.
module pass_control #(
  parameter LANES = 16
) (
  input         clk,
  input         core_rst_n,
  input         ent_valid,
  output        ent_ready,
  input  [10:0] ent_index,
  input  [7:0]  ent_weight,
  input         ent_back,
  input  [15:0] ent_mask,
  input         ent_first,
  input         ent_last,
  input         cfg_enable,
  input         cfg_write_pending,
  output        cfg_apply,
  input         tile_hold,
  output        tile_grant,
  input         set_free,
  output        sum_claim,
  input         set_ready,
  output        ratio_claim,
  output        s1_back,
  output        s1_half,
  output [3:0]  s1_slot,
  output [15:0] s1_mask,
  output        s2_valid,
  output        s2_back,
  output        s2_half,
  output [6:0]  s2_word,
  output        s3_valid,
  output        s3_back,
  output        s3_first,
  output        s3_half,
  output        s4_valid,
  output        s4_back,
  output        s4_last,
  output        s4_half,
  output [7:0]  s4_weight,
  output        s6_valid,
  output        s6_back,
  output        s6_half,
  output [6:0]  s6_word,
  output        s7_valid,
  output        s7_back,
  output        s7_first,
  output        s7_last,
  output        s7_half,
  output [6:0]  s7_word,
  output [6:0]  s8_word,
  output        s9_valid,
  output        s9_back,
  output        s9_half,
  output [6:0]  s9_word,
  output        s10_valid,
  output        s10_back,
  output        s10_half,
  output [6:0]  s10_word,
  output        s11_valid,
  output        s11_back,
  output        s11_half,
  output [6:0]  s11_word,
  output        lane_clock_enable,
  output        scatter_clock_enable,
  output [31:0] count_rows,
  output [31:0] count_entries,
  output [31:0] count_stalls,
  input         s10_clipped,
  output [31:0] count_clips
);

  // Pipe registers by stage, index 1 to 11. Stage K's register feeds stage K+1.
  reg  [11:1] valid;
  reg  [11:1] back;
  wire [11:1] half;
  reg  [7:1]  first;
  reg  [10:1] last;
  reg  [76:0] word;             // stage K at [7K-1:7K-7]
  reg  [31:0] weight;           // stage K at [8K-1:8K-8]
  reg  [3:0]  slot;
  reg  [15:0] mask;

  reg         row_open;         // a row's first entry issued and its last not yet
  reg         tile_grant_q;
  reg         cfg_apply_q;
  reg         lane_gate_q;
  reg         scatter_gate_q;
  reg  [31:0] rows;
  reg  [31:0] entries;
  reg  [31:0] stalls;
  reg  [31:0] clips;
  wire        clip_write;

  wire        second_half;
  wire        start_clear;
  wire        may_start;
  wire        issue;            // an entry or half entry enters stage 1
  wire        issue_entry;      // the decompressor's entry is used up
  wire        busy;
  wire        forward_done;
  wire        back_done;
  wire        stalled;
  wire [31:0] entries_next;
  wire [31:0] stalls_next;
  wire [31:0] clips_next;

  // HALF SEQUENCING
  // With eight lanes an entry is issued twice, half 0 then half 1, and only
  // the first half waits for the row-start conditions.
  generate
    if (LANES == 16) begin : g_whole
      assign second_half = 1'b0;
      assign half = 11'd0;
    end else begin : g_halves
      reg        half_q;
      reg [11:1] half_pipe;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          half_q <= 1'b0;
        end else if (issue) begin
          half_q <= ~half_q;
        end
      end

      always @(posedge clk) begin
        half_pipe <= {half_pipe[10:1], half_q};
      end

      assign second_half = half_q;
      assign half = half_pipe;
    end
  endgenerate

  // ISSUE
  assign start_clear = ~tile_hold & ~tile_grant_q & ~cfg_write_pending & (ent_back ? set_ready : set_free);
  assign may_start = core_rst_n & cfg_enable & (~ent_first | start_clear);
  assign issue = ent_valid & (second_half ? core_rst_n : may_start);
  assign issue_entry = issue & ((LANES == 16) | second_half);
  assign ent_ready = (LANES == 16) ? may_start : (core_rst_n & second_half);
  assign sum_claim = issue & ent_first & ~ent_back & ~second_half;
  assign ratio_claim = issue & ent_first & ent_back & ~second_half;

  // CONTROL PIPE
  always @(posedge clk) begin
    if (!core_rst_n) begin
      valid <= 11'd0;
    end else begin
      valid <= {valid[10:1], issue};
    end
  end

  always @(posedge clk) begin
    back <= {back[10:1], ent_back};
    first <= {first[6:1], ent_first};
    last <= {last[9:1], ent_last};
    word <= {word[69:0], ent_index[10:4]};
    weight <= {weight[23:0], ent_weight};
    slot <= ent_index[3:0];
    mask <= ent_mask;
  end

  // BANK HAND-OVER AND CONFIGURATION
  // The banks go to the tile port, and a pending register write is applied,
  // only between rows with nothing left in stages 1 to 10.
  assign busy = |valid[10:1];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      row_open <= 1'b0;
      tile_grant_q <= 1'b0;
      cfg_apply_q <= 1'b0;
    end else begin
      if (issue_entry) begin
        row_open <= ~ent_last;
      end
      tile_grant_q <= tile_hold & (tile_grant_q | (~row_open & ~second_half & ~busy));
      cfg_apply_q <= cfg_write_pending & ~row_open & ~second_half & ~busy & ~cfg_apply_q;
    end
  end

  assign tile_grant = tile_grant_q;
  assign cfg_apply = cfg_apply_q;

  // CLOCK GATE ENABLES
  // Each enable is registered one cycle ahead of the registers it opens.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      lane_gate_q <= 1'b0;
      scatter_gate_q <= 1'b0;
    end else begin
      lane_gate_q <= issue | (|valid[5:1]);
      scatter_gate_q <= |(valid[10:5] & back[10:5]);
    end
  end

  assign lane_clock_enable = lane_gate_q | ~core_rst_n;
  assign scatter_clock_enable = scatter_gate_q | ~core_rst_n;

  // Each gate must close one cycle after its stages have emptied. The ports
  // cannot show a gate left open, so these assertions are its only check.
  lanes_idle_gated : assert property (@(posedge clk) disable iff (!core_rst_n)
    !issue && !(|valid[5:1]) |=> !lane_gate_q);

  scatter_idle_gated : assert property (@(posedge clk) disable iff (!core_rst_n)
    !(|(valid[10:5] & back[10:5])) |=> !scatter_gate_q);

  // COUNTERS
  // The issue decision arrives late, so it only selects between a count and
  // its increment, which is formed from the count alone.
  assign stalled = ent_valid & ~issue;
  assign entries_next = entries + 32'd1;
  assign stalls_next = stalls + 32'd1;
  assign clips_next = clips + 32'd1;
  assign forward_done = valid[7] & ~back[7] & last[7] & ((LANES == 16) | half[7]);
  assign back_done = valid[10] & back[10] & last[10] & ((LANES == 16) | half[10]);
  assign clip_write = valid[10] & back[10] & ((LANES == 16) | half[10]) & s10_clipped;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      rows <= 32'd0;
      entries <= 32'd0;
      stalls <= 32'd0;
      clips <= 32'd0;
    end else begin
      rows <= rows + {31'd0, forward_done} + {31'd0, back_done};
      entries <= issue_entry ? entries_next : entries;
      stalls <= stalled ? stalls_next : stalls;
      clips <= clip_write ? clips_next : clips;
    end
  end

  assign count_rows = rows;
  assign count_entries = entries;
  assign count_stalls = stalls;
  assign count_clips = clips;

  // STAGE OUTPUTS
  assign s1_back = back[1];
  assign s1_half = half[1];
  assign s1_slot = slot;
  assign s1_mask = mask;
  assign s2_valid = valid[2];
  assign s2_back = back[2];
  assign s2_half = half[2];
  assign s2_word = word[13:7];
  assign s3_valid = valid[3];
  assign s3_back = back[3];
  assign s3_first = first[3];
  assign s3_half = half[3];
  assign s4_valid = valid[4];
  assign s4_back = back[4];
  assign s4_last = last[4];
  assign s4_half = half[4];
  assign s4_weight = weight[31:24];
  assign s6_valid = valid[6];
  assign s6_back = back[6];
  assign s6_half = half[6];
  assign s6_word = word[41:35];
  assign s7_valid = valid[7];
  assign s7_back = back[7];
  assign s7_first = first[7];
  assign s7_last = last[7];
  assign s7_half = half[7];
  assign s7_word = word[48:42];
  assign s8_word = word[55:49];
  assign s9_valid = valid[9];
  assign s9_back = back[9];
  assign s9_half = half[9];
  assign s9_word = word[62:56];
  assign s10_valid = valid[10];
  assign s10_back = back[10];
  assign s10_half = half[10];
  assign s10_word = word[69:63];
  assign s11_valid = valid[11];
  assign s11_back = back[11];
  assign s11_half = half[11];
  assign s11_word = word[76:70];

endmodule
