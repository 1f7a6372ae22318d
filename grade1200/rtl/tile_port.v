// Tile port: image loads and reads, correction writes and drains, through request and response queues.
module tile_port (
  input          clk,
  input          core_rst_n,
  input          scan_en,
  input          tile_req_valid,
  output         tile_req_ready,
  input          tile_req_write,
  input  [9:0]   tile_req_addr,
  input  [127:0] tile_req_wdata,
  output         tile_rsp_valid,
  input          tile_rsp_ready,
  output [127:0] tile_rsp_rdata,
  output         tile_hold,
  input          tile_grant,
  output [3:0]   img_ce,
  output         img_we,
  output [6:0]   img_addr,
  output [63:0]  img_wdata,
  input  [255:0] img_rdata,
  output [7:0]   cor_ren,
  output [6:0]   cor_raddr,
  output [7:0]   cor_wen,
  output [6:0]   cor_waddr,
  output [127:0] cor_wdata,
  input  [511:0] cor_rdata
);

  localparam REQUEST_BITS = 1 + 10 + 128;

  localparam [2:0] REQUEST_DEPTH = 3'd3;
  localparam [1:0] REQUEST_LAST = 2'd2;

  // A read holds one credit from its issue until its response leaves the output register.
  // The output stage and the response buffer hold two beats each, which covers the credits.
  localparam [2:0] RESPONSE_CREDITS = 3'd4;

  localparam [1:0] KIND_LOW = 2'd0;     // first image word, held for the second
  localparam [1:0] KIND_IMAGE = 2'd1;
  localparam [1:0] KIND_CORRECTION = 2'd2;
  localparam [1:0] KIND_ZERO = 2'd3;

  wire gated_clk;

  // INPUT REGISTER

  reg                    request_valid_raw;
  reg                    ready_seen;   // tile_req_ready as the sender saw it
  reg                    request_ready_q;
  reg [REQUEST_BITS-1:0] request_in;

  always @(posedge clk) begin
    request_valid_raw <= tile_req_valid;
    request_in <= {tile_req_write, tile_req_addr, tile_req_wdata};
  end

  always @(posedge clk) begin
    if (!core_rst_n)
      ready_seen <= 1'b0;
    else
      ready_seen <= request_ready_q;
  end

  wire request_take = request_valid_raw & ready_seen;

  // REQUEST QUEUE

  reg [REQUEST_BITS-1:0] request_mem [0:2];
  reg [1:0]              request_write_pointer;
  reg [1:0]              request_read_pointer;
  reg [1:0]              request_count;

  wire request_pop;

  always @(posedge gated_clk) begin
    if (request_take)
      request_mem[request_write_pointer] <= request_in;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      request_write_pointer <= 2'd0;
      request_read_pointer <= 2'd0;
      request_count <= 2'd0;
    end else begin
      if (request_take)
        request_write_pointer <= (request_write_pointer == REQUEST_LAST) ? 2'd0 : request_write_pointer + 2'd1;
      if (request_pop)
        request_read_pointer <= (request_read_pointer == REQUEST_LAST) ? 2'd0 : request_read_pointer + 2'd1;
      request_count <= request_count + {1'b0, request_take} - {1'b0, request_pop};
    end
  end

  // Room is counted for the request in the input register and one more that may arrive this cycle.
  wire [2:0] request_claim = {1'b0, request_count}
                           + {2'b00, request_take}
                           + {2'b00, request_ready_q}
                           - {2'b00, request_pop};

  always @(posedge clk) begin
    if (!core_rst_n)
      request_ready_q <= 1'b0;
    else
      request_ready_q <= request_claim < REQUEST_DEPTH;
  end

  assign tile_req_ready = request_ready_q;

  // HEAD DECODE

  reg [REQUEST_BITS-1:0] head;

  always @(*) begin
    case (request_read_pointer)
      2'd0:    head = request_mem[0];
      2'd1:    head = request_mem[1];
      default: head = request_mem[2];
    endcase
  end

  wire         head_write = head[REQUEST_BITS-1];
  wire [9:0]   head_addr = head[137:128];
  wire [127:0] head_wdata = head[127:0];

  wire head_image = head_addr[9:8] == 2'b00;
  wire head_correction = head_addr[9];
  wire head_read = !head_write;

  wire [1:0] image_rot = head_addr[7:6];
  wire [5:0] image_pair = head_addr[5:0];
  wire [1:0] correction_rot = head_addr[8:7];
  wire [6:0] correction_word = head_addr[6:0];

  // ISSUE

  reg       image_phase;        // second word of an image beat is next
  reg [2:0] response_owed;
  reg       clear_valid;        // the clear of a correction read takes the write pins next
  reg [1:0] clear_rot;
  reg [6:0] clear_word;

  wire request_ready_at_head = request_count != 2'd0;
  wire needs_credit = head_read & !(head_image & image_phase);
  wire credit_free = response_owed < RESPONSE_CREDITS;
  wire write_port_taken = head_correction & head_write & clear_valid;

  wire issue = tile_grant
             & request_ready_at_head
             & !(needs_credit & !credit_free)
             & !write_port_taken;

  assign request_pop = issue & !(head_image & !image_phase);

  wire issue_image = issue & head_image;
  wire issue_correction_read = issue & head_correction & head_read;
  wire issue_correction_write = issue & head_correction & head_write;
  wire issue_read = issue & head_read;

  wire [3:0] image_bank_select = 4'b0001 << image_rot;
  wire [7:0] correction_pair_select = 8'b0000_0011 << {correction_rot, 1'b0};
  wire [7:0] clear_pair_select = 8'b0000_0011 << {clear_rot, 1'b0};

  // A read at the same word as the clear that lands in its cycle returns zero.
  wire forward_zero = clear_valid & (clear_rot == correction_rot) & (clear_word == correction_word);

  always @(posedge clk) begin
    if (!core_rst_n) begin
      image_phase <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      if (issue_image)
        image_phase <= !image_phase;
      clear_valid <= issue_correction_read;
    end
  end

  always @(posedge gated_clk) begin
    clear_rot <= correction_rot;
    clear_word <= correction_word;
  end

  // BANK PINS

  reg [3:0]   img_ce_q;
  reg         img_we_q;
  reg [6:0]   img_addr_q;
  reg [63:0]  img_wdata_q;
  reg [7:0]   cor_ren_q;
  reg [6:0]   cor_raddr_q;
  reg [7:0]   cor_wen_q;
  reg [6:0]   cor_waddr_q;
  reg [127:0] cor_wdata_q;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      img_ce_q <= 4'd0;
      cor_ren_q <= 8'd0;
      cor_wen_q <= 8'd0;
    end else begin
      img_ce_q <= issue_image ? image_bank_select : 4'd0;
      cor_ren_q <= issue_correction_read ? correction_pair_select : 8'd0;
      if (clear_valid)
        cor_wen_q <= clear_pair_select;
      else
        cor_wen_q <= issue_correction_write ? correction_pair_select : 8'd0;
    end
  end

  always @(posedge gated_clk) begin
    img_we_q <= head_write;
    img_addr_q <= {image_pair, image_phase};
    img_wdata_q <= image_phase ? head_wdata[127:64] : head_wdata[63:0];
    cor_raddr_q <= correction_word;
    cor_waddr_q <= clear_valid ? clear_word : correction_word;
    cor_wdata_q <= clear_valid ? 128'd0 : head_wdata;
  end

  assign img_ce = img_ce_q & {4{tile_grant}};
  assign img_we = img_we_q;
  assign img_addr = img_addr_q;
  assign img_wdata = img_wdata_q;
  assign cor_ren = cor_ren_q & {8{tile_grant}};
  assign cor_raddr = cor_raddr_q;
  assign cor_wen = cor_wen_q & {8{tile_grant}};
  assign cor_waddr = cor_waddr_q;
  assign cor_wdata = cor_wdata_q;

  // READ TAGS

  reg       pins_tag_valid;
  reg [1:0] pins_tag_kind;
  reg [1:0] pins_tag_rot;
  reg       pins_tag_zero;
  reg       data_tag_valid;
  reg [1:0] data_tag_kind;
  reg [1:0] data_tag_rot;
  reg       data_tag_zero;

  reg [1:0] issue_kind;

  always @(*) begin
    if (head_image)
      issue_kind = image_phase ? KIND_IMAGE : KIND_LOW;
    else if (head_correction)
      issue_kind = KIND_CORRECTION;
    else
      issue_kind = KIND_ZERO;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      pins_tag_valid <= 1'b0;
      data_tag_valid <= 1'b0;
    end else begin
      pins_tag_valid <= issue_read;
      data_tag_valid <= pins_tag_valid;
    end
  end

  always @(posedge gated_clk) begin
    pins_tag_kind <= issue_kind;
    pins_tag_rot <= head_image ? image_rot : correction_rot;
    pins_tag_zero <= forward_zero;
    data_tag_kind <= pins_tag_kind;
    data_tag_rot <= pins_tag_rot;
    data_tag_zero <= pins_tag_zero;
  end

  // READ DATA

  reg  [63:0]  low_word;
  wire [63:0]  image_word = img_rdata[{data_tag_rot, 6'd0} +: 64];
  wire [127:0] correction_beat = cor_rdata[{data_tag_rot, 7'd0} +: 128];
  reg  [127:0] response_in;

  // The second image word is always issued in the cycle after the first, so the low word
  // is loaded every cycle and used only in the cycle that follows a first-word read.
  always @(posedge gated_clk) begin
    low_word <= image_word;
  end

  always @(*) begin
    case (data_tag_kind)
      KIND_IMAGE:      response_in = {image_word, low_word};
      KIND_CORRECTION: response_in = data_tag_zero ? 128'd0 : correction_beat;
      default:         response_in = 128'd0;
    endcase
  end

  wire response_push = data_tag_valid & (data_tag_kind != KIND_LOW);

  // RESPONSE BUFFER

  reg [127:0] response_mem [0:1];
  reg         response_write_pointer;
  reg         response_read_pointer;
  reg [1:0]   response_count;
  reg         response_valid_q;
  reg         staged_valid;

  wire response_queued = response_count != 2'd0;
  wire stage_room = !staged_valid;
  wire response_take = stage_room & (response_queued | response_push);
  wire response_unload = stage_room & response_queued;
  wire response_store = response_push & (response_queued | !stage_room);

  always @(posedge gated_clk) begin
    if (response_store)
      response_mem[response_write_pointer] <= response_in;
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      response_write_pointer <= 1'b0;
      response_read_pointer <= 1'b0;
      response_count <= 2'd0;
    end else begin
      if (response_store)
        response_write_pointer <= !response_write_pointer;
      if (response_unload)
        response_read_pointer <= !response_read_pointer;
      response_count <= response_count + {1'b0, response_store} - {1'b0, response_unload};
    end
  end

  wire [127:0] response_head = response_read_pointer ? response_mem[1] : response_mem[0];
  wire [127:0] response_next = response_queued ? response_head : response_in;

  // OUTPUT STAGE
  // The output register and one staging register form a two-entry queue. A beat moves in
  // while the staging register is free as registered, from the buffer or, when that is
  // empty, straight from the read data. tile_rsp_ready, which arrives late in the cycle,
  // then only selects between registers.

  reg [127:0] response_data_q;
  reg [127:0] staged_data;

  wire output_load = !response_valid_q | tile_rsp_ready;
  wire response_leave = response_valid_q & tile_rsp_ready;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      response_valid_q <= 1'b0;
      staged_valid <= 1'b0;
    end else if (output_load) begin
      response_valid_q <= staged_valid | response_take;
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= staged_valid | response_take;
    end
  end

  always @(posedge clk) begin
    if (response_take & response_valid_q)
      staged_data <= response_next;
    if (output_load & (staged_valid | response_take))
      response_data_q <= staged_valid ? staged_data : response_next;
  end

  always @(posedge clk) begin
    if (!core_rst_n)
      response_owed <= 3'd0;
    else
      response_owed <= response_owed + {2'b00, issue_read & needs_credit} - {2'b00, response_leave};
  end

  assign tile_rsp_valid = response_valid_q;
  assign tile_rsp_rdata = response_data_q;

  // HOLD AND CLOCK GATE

  wire bank_busy = (|img_ce_q) | (|cor_ren_q) | (|cor_wen_q) | clear_valid | pins_tag_valid | data_tag_valid;

  assign tile_hold = request_take | request_ready_at_head | bank_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (request_take | request_ready_at_head | bank_busy | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
