// Row decompressor: compressed row beats in, one entry per cycle out.
module row_decompressor #(
  parameter DEPTH = 4
) (
  input         clk,
  input         core_rst_n,
  input  [63:0] row_data,
  input         row_valid,
  output        row_ready,
  output        ent_valid,
  input         ent_ready,
  output [10:0] ent_index,
  output [7:0]  ent_weight,
  output        ent_back,
  output [15:0] ent_mask,
  output        ent_first,
  output        ent_last
);

  function integer pointer_width;
    input integer entries;
    integer value;
    begin
      pointer_width = 1;
      value = 2;
      while (value < entries) begin
        pointer_width = pointer_width + 1;
        value = value * 2;
      end
    end
  endfunction

  localparam POINTER_BITS = pointer_width(DEPTH);
  localparam COUNT_BITS = pointer_width(DEPTH + 3);
  localparam integer LAST_ENTRY = DEPTH - 1;
  localparam [POINTER_BITS-1:0] LAST_POINTER = LAST_ENTRY[POINTER_BITS-1:0];
  localparam [COUNT_BITS-1:0] FULL_COUNT = DEPTH[COUNT_BITS-1:0];

  // A group is one parsed beat, with up to four records of 20 bits and the row flags.
  localparam RECORD_BITS = 20;
  localparam GROUP_BITS = 4 * RECORD_BITS + 2 + 1 + 1 + 1 + 16;

  // INPUT REGISTER

  reg        beat_valid_raw;
  reg [63:0] beat;
  reg        ready_seen;   // row_ready as the sender saw it
  reg        row_ready_q;

  always @(posedge clk) begin
    beat_valid_raw <= row_valid;
    beat <= row_data;
  end

  always @(posedge clk) begin
    if (!core_rst_n)
      ready_seen <= 1'b0;
    else
      ready_seen <= row_ready_q;
  end

  wire beat_take = beat_valid_raw & ready_seen;

  // ROW STATE

  reg        expect_header;
  reg [8:0]  remaining;      // entries of the row not yet started
  reg        carry;          // a long code waits for its second unit
  reg [10:0] carry_index;
  reg        first_pending;
  reg        row_back;
  reg [15:0] row_mask;

  // UNIT SCAN

  wire [15:0] unit0 = beat[15:0];
  wire [15:0] unit1 = beat[31:16];
  wire [15:0] unit2 = beat[47:32];
  wire [15:0] unit3 = beat[63:48];

  // A unit starts a code unless it is the second half of a long one.
  wire start0 = !carry;
  wire start1 = !(start0 & unit0[15]);
  wire start2 = !(start1 & unit1[15]);
  wire start3 = !(start2 & unit2[15]);

  wire [2:0] rank1 = {2'b00, start0};
  wire [2:0] rank2 = rank1 + {2'b00, start1};
  wire [2:0] rank3 = rank2 + {2'b00, start2};

  wire remaining_ge1 = |remaining;
  wire remaining_ge2 = |remaining[8:2] | remaining[1];
  wire remaining_ge3 = |remaining[8:2] | (&remaining[1:0]);
  wire remaining_ge4 = |remaining[8:2];

  function room_for;
    input [2:0] rank;
    input       ge1;
    input       ge2;
    input       ge3;
    input       ge4;
    begin
      case (rank)
        3'd0:    room_for = ge1;
        3'd1:    room_for = ge2;
        3'd2:    room_for = ge3;
        default: room_for = ge4;
      endcase
    end
  endfunction

  wire in_row0 = start0 & remaining_ge1;
  wire in_row1 = start1 & room_for(rank1, remaining_ge1, remaining_ge2, remaining_ge3, remaining_ge4);
  wire in_row2 = start2 & room_for(rank2, remaining_ge1, remaining_ge2, remaining_ge3, remaining_ge4);
  wire in_row3 = start3 & room_for(rank3, remaining_ge1, remaining_ge2, remaining_ge3, remaining_ge4);

  wire [2:0] started = {2'b00, in_row0} + {2'b00, in_row1} + {2'b00, in_row2} + {2'b00, in_row3};
  wire [8:0] remaining_after = remaining - {6'd0, started};

  wire carry_out = in_row3 & unit3[15];
  wire row_done = (remaining_after == 9'd0) & !carry_out;

  // RECORDS

  // Record fields are {long, value[10:0], weight[7:0]}. A short code keeps its delta in value[6:0].
  function [RECORD_BITS-1:0] unit_record;
    input [15:0] code;
    input [7:0]  long_weight;
    begin
      if (code[15])
        unit_record = {1'b1, code[10:0], long_weight};
      else
        unit_record = {1'b0, 4'd0, code[14:8], code[7:0]};
    end
  endfunction

  wire [RECORD_BITS-1:0] record0 = carry ? {1'b1, carry_index, unit0[7:0]} : unit_record(unit0, unit1[7:0]);
  wire [RECORD_BITS-1:0] record1 = unit_record(unit1, unit2[7:0]);
  wire [RECORD_BITS-1:0] record2 = unit_record(unit2, unit3[7:0]);
  wire [RECORD_BITS-1:0] record3 = unit_record(unit3, 8'd0);

  // Record 0 is always present in a data beat, either the carried code or the code at unit 0.
  wire keep1 = in_row1;
  wire keep2 = in_row2;
  wire keep3 = in_row3 & !unit3[15];

  // PACK RECORDS

  reg [RECORD_BITS-1:0] slot1;
  reg [RECORD_BITS-1:0] slot2;
  reg [RECORD_BITS-1:0] slot3;
  reg [1:0]             last_slot;

  always @(*) begin
    slot1 = record3;
    slot2 = record3;
    slot3 = record3;
    case ({keep1, keep2, keep3})
      3'b001: begin
        last_slot = 2'd1;
      end
      3'b010: begin
        slot1 = record2;
        last_slot = 2'd1;
      end
      3'b011: begin
        slot1 = record2;
        last_slot = 2'd2;
      end
      3'b100: begin
        slot1 = record1;
        last_slot = 2'd1;
      end
      3'b101: begin
        slot1 = record1;
        last_slot = 2'd2;
      end
      3'b110: begin
        slot1 = record1;
        slot2 = record2;
        last_slot = 2'd2;
      end
      3'b111: begin
        slot1 = record1;
        slot2 = record2;
        last_slot = 2'd3;
      end
      default: begin
        last_slot = 2'd0;
      end
    endcase
  end

  wire [GROUP_BITS-1:0] group_in = {row_mask, row_back, first_pending, row_done, last_slot, slot3, slot2, slot1, record0};

  wire header_take = beat_take & expect_header;
  wire group_push = beat_take & !expect_header;

  // ROW STATE UPDATE

  always @(posedge clk) begin
    if (!core_rst_n) begin
      expect_header <= 1'b1;
      carry <= 1'b0;
    end else if (header_take) begin
      expect_header <= 1'b0;
      carry <= 1'b0;
    end else if (group_push) begin
      expect_header <= row_done;
      carry <= carry_out;
    end
  end

  always @(posedge clk) begin
    if (header_take) begin
      remaining <= {beat[7:0] == 8'd0, beat[7:0]};
      row_back <= beat[8];
      row_mask <= beat[31:16];
      first_pending <= 1'b1;
    end else if (group_push) begin
      remaining <= remaining_after;
      carry_index <= unit3[10:0];
      first_pending <= 1'b0;
    end
  end

  // GROUP QUEUE

  reg [GROUP_BITS-1:0]   group_mem [0:DEPTH-1];
  reg [POINTER_BITS-1:0] write_pointer;
  reg [DEPTH-1:0]        read_select;     // one-hot read pointer
  reg [COUNT_BITS-1:0]   group_count;

  wire group_pop;

  always @(posedge clk) begin
    if (group_push)
      group_mem[write_pointer] <= group_in;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= {POINTER_BITS{1'b0}};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      group_count <= {COUNT_BITS{1'b0}};
    end else begin
      if (group_push)
        write_pointer <= (write_pointer == LAST_POINTER) ? {POINTER_BITS{1'b0}} : write_pointer + 1'b1;
      if (group_pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      group_count <= group_count + {{(COUNT_BITS-1){1'b0}}, group_push} - {{(COUNT_BITS-1){1'b0}}, group_pop};
    end
  end

  // READY

  // Room is counted for the beat in the input register and for one more that may be accepted
  // this cycle, because the ready flop cannot see row_valid without logic in front of it.
  wire [COUNT_BITS-1:0] room_claim = group_count
                                   + {{(COUNT_BITS-1){1'b0}}, group_push}
                                   + {{(COUNT_BITS-1){1'b0}}, row_ready_q}
                                   - {{(COUNT_BITS-1){1'b0}}, group_pop};

  always @(posedge clk) begin
    if (!core_rst_n)
      row_ready_q <= 1'b0;
    else
      row_ready_q <= room_claim < FULL_COUNT;
  end

  assign row_ready = row_ready_q;

  // ENTRY OUTPUT

  reg [GROUP_BITS-1:0] head;
  integer entry;

  // The head is an AND-OR over the one-hot pointer, so that no pointer decode
  // stands in front of the entry index, whose add is a one-cycle loop.
  always @(*) begin
    head = {GROUP_BITS{1'b0}};
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      head = head | ({GROUP_BITS{read_select[entry]}} & group_mem[entry]);
    end
  end

  wire [15:0] head_mask = head[GROUP_BITS-1 -: 16];
  wire        head_back = head[4*RECORD_BITS+4];
  wire        head_first = head[4*RECORD_BITS+3];
  wire        head_last = head[4*RECORD_BITS+2];
  wire [1:0]  head_last_slot = head[4*RECORD_BITS+1 -: 2];

  reg  [1:0]  slot;
  reg         ent_valid_q;
  reg  [10:0] ent_index_q;
  reg  [7:0]  ent_weight_q;
  reg         ent_back_q;
  reg  [15:0] ent_mask_q;
  reg         ent_first_q;
  reg         ent_last_q;

  wire [RECORD_BITS-1:0] record = head[slot*RECORD_BITS +: RECORD_BITS];
  wire        record_long = record[RECORD_BITS-1];
  wire [10:0] record_value = record[RECORD_BITS-2 -: 11];
  wire [7:0]  record_weight = record[7:0];

  wire row_start = head_first & (slot == 2'd0);
  wire [10:0] base_index = row_start ? 11'd0 : ent_index_q;
  wire [10:0] delta = {{4{record_value[6]}}, record_value[6:0]};
  wire [10:0] next_index = record_long ? record_value : base_index + delta;

  wire group_ready = group_count != {COUNT_BITS{1'b0}};
  wire advance = !ent_valid_q | ent_ready;
  wire take_entry = advance & group_ready;
  wire group_end = slot == head_last_slot;

  assign group_pop = take_entry & group_end;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      ent_valid_q <= 1'b0;
      slot <= 2'd0;
    end else if (advance) begin
      ent_valid_q <= group_ready;
      if (take_entry)
        slot <= group_end ? 2'd0 : slot + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (take_entry) begin
      ent_index_q <= next_index;
      ent_weight_q <= record_weight;
      ent_back_q <= head_back;
      ent_mask_q <= head_mask;
      ent_first_q <= row_start;
      ent_last_q <= head_last & group_end;
    end
  end

  assign ent_valid = ent_valid_q;
  assign ent_index = ent_index_q;
  assign ent_weight = ent_weight_q;
  assign ent_back = ent_back_q;
  assign ent_mask = ent_mask_q;
  assign ent_first = ent_first_q;
  assign ent_last = ent_last_q;

endmodule
