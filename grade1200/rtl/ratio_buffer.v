// Back-pass ratios: a queue of four sets of four beats and the stage-4 ratio vector.
module ratio_buffer #(
  parameter LANES = 16
) (
  input          clk,
  input          core_rst_n,
  input          scan_en,
  input  [63:0]  ratio_data,
  input          ratio_valid,
  output         ratio_ready,
  input          ratio_claim,
  output         set_ready,
  input          s3_valid,
  input          s3_back,
  input          s3_first,
  input          s3_half,
  input          s4_valid,
  input          s4_back,
  input          s4_last,
  input          s4_half,
  output [255:0] s4_ratio
);

  reg  [63:0]   beat_data;
  reg           beat_valid;
  reg           ready_presented;  // ratio_ready as the sender saw it
  reg           ratio_ready_q;
  reg  [3:0]    write_slot;
  reg  [4:0]    stored;           // beats held or pushed, sets not yet freed
  reg  [2:0]    complete;         // full sets not yet claimed
  reg  [1:0]    load_set;
  reg           set_ready_q;
  reg  [255:0]  s4_ratio_q;

  wire          push;
  wire          load;
  wire          retire;
  wire [4:0]    stored_next;
  wire [2:0]    complete_next;
  wire [1023:0] storage;
  wire          vector_clk;

  // PORT REGISTERS
  always @(posedge clk) begin
    beat_data <= ratio_data;
    beat_valid <= ratio_valid;
  end

  // QUEUE CONTROL
  // A set is loaded into the stage-4 vector at its row's first entry and
  // freed when the row's last entry leaves stage 4.
  assign push = beat_valid & ready_presented;
  assign load = s3_valid & s3_back & s3_first & ~s3_half;
  assign retire = s4_valid & s4_back & s4_last & ((LANES == 16) | s4_half);
  assign stored_next = stored + {4'd0, push} - (retire ? 5'd4 : 5'd0);
  assign complete_next = complete + {2'b00, push & (write_slot[1:0] == 2'd3)} - {2'b00, ratio_claim};

  // ratio_ready must leave room for a beat that may have been taken in the
  // cycle being closed, which push only shows one cycle later.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      ready_presented <= 1'b0;
      ratio_ready_q <= 1'b0;
      write_slot <= 4'd0;
      stored <= 5'd0;
      complete <= 3'd0;
      load_set <= 2'd0;
      set_ready_q <= 1'b0;
    end else begin
      ready_presented <= ratio_ready_q;
      ratio_ready_q <= ratio_ready_q ? (stored_next < 5'd15) : (stored_next < 5'd16);
      write_slot <= write_slot + {3'd0, push};
      stored <= stored_next;
      complete <= complete_next;
      load_set <= load_set + {1'b0, load};
      set_ready_q <= (complete_next != 3'd0);
    end
  end

  assign ratio_ready = ratio_ready_q;
  assign set_ready = set_ready_q;

  // BEAT STORAGE
  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : g_slot
      localparam [3:0] SLOT_INDEX = slot;

      wire        gated_clk;
      reg  [63:0] beat;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((push & (write_slot == SLOT_INDEX)) | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        beat <= beat_data;
      end

      assign storage[64*slot+63:64*slot] = beat;
    end
  endgenerate

  // STAGE-4 VECTOR
  clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (load | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always @(posedge vector_clk) begin
    s4_ratio_q <= storage[256*load_set +: 256];
  end

  assign s4_ratio = s4_ratio_q;

endmodule
