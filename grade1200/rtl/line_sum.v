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

  localparam GROUPS  = 16 / LANES;
  localparam SELECTS = SETS * GROUPS;

  reg  [2:0]          accumulate_set;
  reg                 row_start;        // the next forward entry on s7 starts a row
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
  wire                entry_done;
  wire                close;
  wire                row_start_next;
  wire [2:0]          accumulate_set_next;
  wire [SELECTS-1:0]  select_next;
  wire [2:0]          claimed_next;
  wire                load;
  wire [127:0]        beat;
  wire                available;
  wire                take;
  wire                drained;
  wire [512*SETS-1:0] storage;
  reg  [511:0]        drain_vector;
  wire [LANES*32-1:0] next_sum;

  assign accumulate = s7_valid & ~s7_back;
  assign entry_done = accumulate & ((LANES == 16) | s7_half);
  assign close = entry_done & s7_last;
  assign accumulate_set_next = !close ? accumulate_set : (accumulate_set == SETS - 1) ? 3'd0 : accumulate_set + 3'd1;

  // ROW START
  // An entry is known to start a row one cycle before s7_first shows it,
  // because the forward entry before it closed the last row. s7_first is
  // only checked against this. With eight lanes both halves of a first
  // entry start their half.
  assign row_start_next = close | (row_start & ~entry_done);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      row_start <= 1'b1;
    end else begin
      row_start <= row_start_next;
    end
  end

  first_inferred : assert property (@(posedge clk) disable iff (!core_rst_n)
    accumulate |-> (s7_first == row_start));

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

  // DRAIN SELECT
  // The select names each set, so that a set number past the last reads
  // zero and never beyond the storage.
  integer index;

  always @(*) begin
    drain_vector = 512'd0;
    for (index = 0; index < SETS; index = index + 1) begin
      drain_vector = drain_vector | ({512{drain_set == index}} & storage[512*index +: 512]);
    end
  end

  // ACCUMULATE
  // Each lane has its own copy of the one-hot selects, loaded a cycle ahead
  // from the s6 signals, so the loop through the sums is only an AND-OR and
  // the add. A first entry selects nothing and adds onto zero. With eight
  // lanes a lane adds into sum h*8+lane in half h.
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      reg [SELECTS-1:0] operand_select;
      reg [31:0]        current;
      integer           source;

      always @(posedge clk) begin
        operand_select <= select_next;
      end

      always @(*) begin
        current = 32'd0;
        for (source = 0; source < SELECTS; source = source + 1) begin
          current = current | ({32{operand_select[source]}} & storage[32*(LANES*source+lane) +: 32]);
        end
      end

      assign next_sum[32*lane+31:32*lane] = current + {8'd0, s7_product[24*lane+23:24*lane]};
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
        wire               set_match;
        wire               gated_clk;
        reg                enable_q;
        reg [LANES*32-1:0] sums;

        assign half_match = (GROUPS == 1) ? 1'b1 : ((group == 1) ? s6_half : ~s6_half);
        assign set_match = (accumulate_set_next == SET_INDEX) & half_match;
        assign select_next[GROUPS*set+group] = set_match & ~row_start_next;

        always @(posedge clk) begin
          if (!core_rst_n) begin
            enable_q <= 1'b0;
          end else begin
            enable_q <= s6_valid & ~s6_back & set_match;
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
