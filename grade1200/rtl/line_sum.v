// Forward line sums: a queue of sets accumulated in place and drained as four beats each.
module line_sum #(
  parameter LANES = 16,
  parameter SETS  = 5
) (
  input                  clk,
  input                  core_rst_n,
  input                  scan_en,
  input                  s6_valid,
  input                  s6_back,
  input                  s6_half,
  input                  s7_valid,
  input                  s7_back,
  input                  s7_first,
  input                  s7_last,
  input                  s7_half,
  input  [LANES*24-1:0]  s7_product,
  input                  sum_claim,
  output                 set_free,
  output [127:0]         sum_data,
  output                 sum_valid,
  input                  sum_ready
);

  localparam GROUPS = 16 / LANES;

  reg  [2:0]          accumulate_set;
  reg  [2:0]          claimed;          // claimed at issue, not yet drained
  reg  [2:0]          closed;           // last entry added, not yet drained
  reg  [2:0]          drain_set;
  reg  [1:0]          drain_beat;
  reg                 set_free_q;
  reg                 next_valid;
  reg  [127:0]        next_data;
  reg                 sum_valid_q;
  reg  [127:0]        sum_data_q;

  wire                accumulate;
  wire                close;
  wire [2:0]          accumulate_set_next;
  wire [2:0]          claimed_next;
  wire                load;
  wire [127:0]        beat;
  wire                available;
  wire                take;
  wire                drained;
  wire [512*SETS-1:0] storage;
  reg  [511:0]        accumulate_vector;
  reg  [511:0]        drain_vector;
  wire [LANES*32-1:0] next_sum;

  assign accumulate = s7_valid & ~s7_back;
  assign close = accumulate & s7_last & ((LANES == 16) | s7_half);
  assign accumulate_set_next = !close ? accumulate_set : (accumulate_set == SETS - 1) ? 3'd0 : accumulate_set + 3'd1;

  // DRAIN
  // The output register and one staging register form a two-entry queue.
  // A beat is taken from the sets while the queue has room as registered, so
  // sum_ready, which arrives late in the cycle, only selects between registers.
  assign load = ~sum_valid_q | sum_ready;
  assign available = (closed != 3'd0);
  assign take = available & ~(sum_valid_q & next_valid);
  assign drained = take & (drain_beat == 2'd3);
  assign claimed_next = claimed + {2'b00, sum_claim} - {2'b00, drained};

  always @(posedge clk) begin
    if (!core_rst_n) begin
      accumulate_set <= 3'd0;
      claimed <= 3'd0;
      closed <= 3'd0;
      drain_set <= 3'd0;
      drain_beat <= 2'd0;
      set_free_q <= 1'b0;
      next_valid <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      accumulate_set <= accumulate_set_next;
      claimed <= claimed_next;
      closed <= closed + {2'b00, close} - {2'b00, drained};
      drain_set <= !drained ? drain_set : (drain_set == SETS - 1) ? 3'd0 : drain_set + 3'd1;
      drain_beat <= drain_beat + {1'b0, take};
      set_free_q <= (claimed_next != SETS);
      if (load) begin
        sum_valid_q <= next_valid | take;
        next_valid <= 1'b0;
      end else begin
        next_valid <= next_valid | take;
      end
    end
  end

  assign beat = drain_vector[128*drain_beat +: 128];

  always @(posedge clk) begin
    if (take) begin
      next_data <= beat;
    end
    if (load) begin
      sum_data_q <= next_valid ? next_data : beat;
    end
  end

  assign set_free = set_free_q;
  assign sum_valid = sum_valid_q;
  assign sum_data = sum_data_q;

  // SET SELECT
  // The select names each set, so that a set number past the last reads
  // zero and never beyond the storage.
  integer index;

  always @(*) begin
    accumulate_vector = 512'd0;
    drain_vector = 512'd0;
    for (index = 0; index < SETS; index = index + 1) begin
      accumulate_vector = accumulate_vector | ({512{accumulate_set == index}} & storage[512*index +: 512]);
      drain_vector = drain_vector | ({512{drain_set == index}} & storage[512*index +: 512]);
    end
  end

  // ACCUMULATE
  // With eight lanes a lane adds into sum h*8+lane in half h.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      localparam HIGH = (GROUPS - 1) * LANES + lane;

      wire [31:0] current;

      assign current = s7_half ? accumulate_vector[32*HIGH+31:32*HIGH] : accumulate_vector[32*lane+31:32*lane];
      assign next_sum[32*lane+31:32*lane] = (s7_first ? 32'd0 : current) + {8'd0, s7_product[24*lane+23:24*lane]};
    end
  endgenerate

  // STORAGE
  // Each set and half has its own clock gate, opened one cycle ahead for the
  // entry that adds into it, so the sums need no load enable.
  genvar set;
  genvar group;
  generate
    for (set = 0; set < SETS; set = set + 1) begin : g_set
      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        localparam [2:0] SET_INDEX = set;

        wire               half_match;
        wire               gated_clk;
        reg                enable_q;
        reg [LANES*32-1:0] sums;

        assign half_match = (GROUPS == 1) ? 1'b1 : ((group == 1) ? s6_half : ~s6_half);

        always @(posedge clk) begin
          if (!core_rst_n) begin
            enable_q <= 1'b0;
          end else begin
            enable_q <= s6_valid & ~s6_back & half_match & (accumulate_set_next == SET_INDEX);
          end
        end

        clock_gate u_gate (
          .clk         (clk),
          .enable      (enable_q | ~core_rst_n),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
          sums <= next_sum;
        end

        assign storage[512*set+LANES*32*(group+1)-1:512*set+LANES*32*group] = sums;
      end
    end
  endgenerate

endmodule
