// AHB-Lite configuration registers, with the core registers reached through a request and acknowledge handshake.
module ahb_regs (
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
  input          core_rst_h_n,
  input          clk,
  input          core_rst_n,
  output         cfg_enable,
  output [127:0] diag_map,
  output [127:0] mid_map,
  output         cfg_write_pending,
  input          cfg_apply,
  input  [31:0]  count_rows,
  input  [31:0]  count_entries,
  input  [31:0]  count_stalls,
  input  [31:0]  count_clips
);

  // Register word addresses (byte address / 4)
  localparam [5:0] WORD_CTRL = 6'd0;
  localparam [5:0] WORD_STATUS = 6'd1;
  localparam [5:0] WORD_ROWS = 6'd2;
  localparam [5:0] WORD_ENTRIES = 6'd3;
  localparam [5:0] WORD_STALLS = 6'd4;
  localparam [5:0] WORD_CLIPS = 6'd5;

  localparam [1:0] HTRANS_NONSEQ = 2'b10;
  localparam [1:0] HTRANS_SEQ = 2'b11;

  localparam [2:0] BUS_IDLE = 3'd0;         // data phase completes this cycle
  localparam [2:0] BUS_WRITE_NOW = 3'd1;    // zero-wait write, handshake starts at the end of this cycle
  localparam [2:0] BUS_WRITE_WAIT = 3'd2;
  localparam [2:0] BUS_READ_WAIT = 3'd3;
  localparam [2:0] BUS_READ_ACK = 3'd4;
  localparam [2:0] BUS_ERROR1 = 3'd5;
  localparam [2:0] BUS_ERROR2 = 3'd6;

  localparam [1:0] CORE_IDLE = 2'd0;
  localparam [1:0] CORE_TAKEN = 2'd1;
  localparam [1:0] CORE_APPLY = 2'd2;
  localparam [1:0] CORE_ACK = 2'd3;

  // HCLK SIDE: ADDRESS PHASE DECODE

  wire [5:0] bus_word = ahb_haddr[7:2];
  wire       transfer = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));

  wire word_is_status = bus_word == WORD_STATUS;
  wire word_is_map = bus_word[5:3] == 3'b001;
  wire word_is_core_rw = (bus_word == WORD_CTRL) | word_is_map;
  wire word_is_core_ro = (bus_word == WORD_ROWS) | (bus_word == WORD_ENTRIES) | (bus_word == WORD_STALLS) |
                         (bus_word == WORD_CLIPS);
  wire word_is_core = word_is_core_rw | word_is_core_ro;
  wire access_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | !(word_is_status | word_is_core);

  // HCLK SIDE: HANDSHAKE

  reg        request_h;        // reset only by the core reset seen on hclk
  reg        held_write;
  reg [5:0]  held_word;
  reg [31:0] held_data;
  reg [5:0]  pending_word;     // address of a core access that waits to start
  reg [2:0]  bus_state;
  reg        hreadyout_q;
  reg        hresp_q;
  reg [31:0] hrdata_q;

  wire ack_h;
  wire core_in_reset = !core_rst_h_n;
  wire handshake_busy = request_h | ack_h;

  wire start_write = ahb_hresetn & core_rst_h_n & (
                       (bus_state == BUS_WRITE_NOW) |
                       ((bus_state == BUS_WRITE_WAIT) & !handshake_busy));
  wire start_read = ahb_hresetn & core_rst_h_n & (bus_state == BUS_READ_WAIT) & !handshake_busy;
  wire start = start_write | start_read;

  // A raised request is never withdrawn, so the AHB-Lite reset does not reach this flop.
  always @(posedge hclk) begin
    if (!core_rst_h_n)
      request_h <= 1'b0;
    else if (start)
      request_h <= 1'b1;
    else if (ack_h)
      request_h <= 1'b0;
  end

  always @(posedge hclk) begin
    if (start) begin
      held_write <= start_write;
      held_word <= pending_word;
      held_data <= ahb_hwdata;
    end
  end

  wire update_pending = request_h & held_write;

  // HCLK SIDE: BUS STATE

  reg [2:0] bus_next;

  // A write launched at the end of this cycle still counts as outstanding for the next decision.
  wire busy_for_write = handshake_busy | (bus_state == BUS_WRITE_NOW);

  always @(*) begin
    bus_next = bus_state;
    case (bus_state)
      BUS_WRITE_WAIT: begin
        if (core_in_reset)
          bus_next = BUS_ERROR1;
        else if (!handshake_busy)
          bus_next = BUS_IDLE;
      end
      BUS_READ_WAIT: begin
        if (core_in_reset)
          bus_next = BUS_ERROR1;
        else if (!handshake_busy)
          bus_next = BUS_READ_ACK;
      end
      BUS_READ_ACK: begin
        if (core_in_reset)
          bus_next = BUS_ERROR1;
        else if (ack_h)
          bus_next = BUS_IDLE;
      end
      BUS_ERROR1: begin
        bus_next = BUS_ERROR2;
      end
      default: begin
        if (!transfer)
          bus_next = BUS_IDLE;
        else if (access_bad)
          bus_next = BUS_ERROR1;
        else if (word_is_status)
          bus_next = BUS_IDLE;
        else if (core_in_reset)
          bus_next = BUS_ERROR1;
        else if (!ahb_hwrite)
          bus_next = BUS_READ_WAIT;
        else if (word_is_core_ro)
          bus_next = BUS_IDLE;
        else if (busy_for_write)
          bus_next = BUS_WRITE_WAIT;
        else
          bus_next = BUS_WRITE_NOW;
      end
    endcase
  end

  wire bus_ready_next = (bus_next == BUS_IDLE) | (bus_next == BUS_WRITE_NOW) | (bus_next == BUS_ERROR2);
  wire bus_error_next = (bus_next == BUS_ERROR1) | (bus_next == BUS_ERROR2);
  wire bus_open = hreadyout_q;

  always @(posedge hclk) begin
    if (!ahb_hresetn) begin
      bus_state <= BUS_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      bus_state <= bus_next;
      hreadyout_q <= bus_ready_next;
      hresp_q <= bus_error_next;
    end
  end

  always @(posedge hclk) begin
    if (bus_open & transfer)
      pending_word <= bus_word;
  end

  wire [31:0] core_rdata;

  // Read data is taken from the core only after the acknowledge has come through its synchronizer.
  always @(posedge hclk) begin
    if (!ahb_hresetn)
      hrdata_q <= 32'd0;
    else if ((bus_state == BUS_READ_ACK) & ack_h & core_rst_h_n)
      hrdata_q <= core_rdata;
    else if (bus_open & transfer & word_is_status & !ahb_hwrite)
      hrdata_q <= {30'd0, update_pending, core_in_reset};
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // SYNCHRONIZERS

  reg  ack_core;
  wire request_core;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request_h),
    .q   (request_core)
  );

  sync_2ff u_ack_sync (
    .clk (hclk),
    .d   (ack_core),
    .q   (ack_h)
  );

  // CORE SIDE: HANDSHAKE

  reg [1:0]  core_state;
  reg        taken_write;
  reg [5:0]  taken_word;
  reg [31:0] taken_data;
  reg [31:0] read_data;

  // The held registers are stable while the request is high, so they are copied once it arrives.
  always @(posedge clk) begin
    if ((core_state == CORE_IDLE) & request_core) begin
      taken_write <= held_write;
      taken_word <= held_word;
      taken_data <= held_data;
    end
  end

  wire apply_now = (core_state == CORE_APPLY) & cfg_apply;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      ack_core <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_core)
            core_state <= CORE_TAKEN;
        end
        CORE_TAKEN: begin
          if (taken_write) begin
            core_state <= CORE_APPLY;
          end else begin
            core_state <= CORE_ACK;
            ack_core <= 1'b1;
          end
        end
        CORE_APPLY: begin
          if (cfg_apply) begin
            core_state <= CORE_ACK;
            ack_core <= 1'b1;
          end
        end
        default: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
            ack_core <= 1'b0;
          end
        end
      endcase
    end
  end

  assign cfg_write_pending = core_state == CORE_APPLY;

  // CORE REGISTERS

  reg         enable_q;
  reg [127:0] diag_map_q;
  reg [127:0] mid_map_q;

  always @(posedge clk) begin
    if (!core_rst_n)
      enable_q <= 1'b0;
    else if (apply_now & (taken_word == WORD_CTRL))
      enable_q <= taken_data[0];
  end

  genvar map_index;
  generate
    for (map_index = 0; map_index < 4; map_index = map_index + 1) begin : g_map
      localparam [5:0] DIAG_WORD = 8 + map_index;
      localparam [5:0] MID_WORD = 12 + map_index;

      always @(posedge clk) begin
        if (!core_rst_n)
          diag_map_q[32*map_index +: 32] <= 32'd0;
        else if (apply_now & (taken_word == DIAG_WORD))
          diag_map_q[32*map_index +: 32] <= taken_data;
      end

      always @(posedge clk) begin
        if (!core_rst_n)
          mid_map_q[32*map_index +: 32] <= 32'd0;
        else if (apply_now & (taken_word == MID_WORD))
          mid_map_q[32*map_index +: 32] <= taken_data;
      end
    end
  endgenerate

  assign cfg_enable = enable_q;
  assign diag_map = diag_map_q;
  assign mid_map = mid_map_q;

  // CORE READ

  reg [31:0] read_select;

  always @(*) begin
    case (taken_word)
      WORD_CTRL:    read_select = {31'd0, enable_q};
      WORD_ROWS:    read_select = count_rows;
      WORD_ENTRIES: read_select = count_entries;
      WORD_STALLS:  read_select = count_stalls;
      WORD_CLIPS:   read_select = count_clips;
      6'd8:         read_select = diag_map_q[31:0];
      6'd9:         read_select = diag_map_q[63:32];
      6'd10:        read_select = diag_map_q[95:64];
      6'd11:        read_select = diag_map_q[127:96];
      6'd12:        read_select = mid_map_q[31:0];
      6'd13:        read_select = mid_map_q[63:32];
      6'd14:        read_select = mid_map_q[95:64];
      6'd15:        read_select = mid_map_q[127:96];
      default:      read_select = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if ((core_state == CORE_TAKEN) & !taken_write)
      read_data <= read_select;
  end

  assign core_rdata = read_data;

endmodule
