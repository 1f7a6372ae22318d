`timescale 1ns/1ps

module projector_tb;
  import projector_model_pkg::*;

  localparam real HCLK_PERIOD = 2.857;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ROWS = 8'h08;
  localparam logic [7:0] ENTRIES = 8'h0C;
  localparam logic [7:0] STALLS = 8'h10;
  localparam logic [7:0] DIAG_MAP0 = 8'h20;
  localparam logic [7:0] MID_MAP0 = 8'h30;

  // CLOCKS AND RESETS

  real clk_period = 0.952;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  int cycle = 0;
  int core_reset_edges = 0;
  int ahb_reset_edges = 0;
  bit checks_on = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // hclk starts out of phase with clk, as the two are asynchronous
  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge hclk) ahb_reset_edges <= ahb_hresetn ? 0 : ahb_reset_edges + 1;

  // DESIGN

  logic [63:0] row_data = '0;
  logic row_valid = 1'b0;
  wire row_ready;
  logic [63:0] ratio_data = '0;
  logic ratio_valid = 1'b0;
  wire ratio_ready;
  wire [127:0] sum_data;
  wire sum_valid;
  logic sum_ready = 1'b0;
  logic tile_req_valid = 1'b0;
  wire tile_req_ready;
  logic tile_req_write = 1'b0;
  logic [9:0] tile_req_addr = '0;
  logic [127:0] tile_req_wdata = '0;
  wire tile_rsp_valid;
  logic tile_rsp_ready = 1'b0;
  wire [127:0] tile_rsp_rdata;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [15:0] scan_out;
  logic scan_mode = 1'b0;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  projector dut (
    .clk(clk), .rst_n(rst_n),
    .row_data(row_data), .row_valid(row_valid), .row_ready(row_ready),
    .ratio_data(ratio_data), .ratio_valid(ratio_valid), .ratio_ready(ratio_ready),
    .sum_data(sum_data), .sum_valid(sum_valid), .sum_ready(sum_ready),
    .tile_req_valid(tile_req_valid), .tile_req_ready(tile_req_ready), .tile_req_write(tile_req_write),
    .tile_req_addr(tile_req_addr), .tile_req_wdata(tile_req_wdata),
    .tile_rsp_valid(tile_rsp_valid), .tile_rsp_ready(tile_rsp_ready), .tile_rsp_rdata(tile_rsp_rdata),
    .hclk(hclk), .ahb_hresetn(ahb_hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0), .scan_mode(scan_mode), .scan_in(16'h0), .scan_out(scan_out)
  );

  // ERRORS

  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("mismatch at cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    $finish;
  endtask

  int watchdog_us = 30;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // MODEL

  projector_model model = new();
  bit ctrl_enable = 0;
  int rows_expected = 0;
  int entries_expected = 0;

  // ROW AND RATIO DRIVERS
  // Every driver acts on the falling edge. Outputs of the design are flops, so what is seen
  // there holds until the rising edge that completes the handshake.

  logic [63:0] row_queue[$];
  logic [63:0] ratio_queue[$];
  int row_serial = 0;
  int ratio_serial = 0;
  int row_accept_cycle[int];
  bit row_hold = 0;
  bit ratio_hold = 0;
  int row_gap_percent = 0;
  int ratio_gap_percent = 0;

  always @(negedge clk) begin : row_driver
    bit offer;
    offer = rst_n && !row_hold && row_queue.size() > 0 && $urandom_range(99) >= row_gap_percent;
    row_valid = offer;
    row_data = offer ? row_queue[0] : {$urandom, $urandom};
    if (offer && row_ready === 1'b1) begin
      row_accept_cycle[row_serial] = cycle + 1;
      row_serial++;
      void'(row_queue.pop_front());
    end
  end

  always @(negedge clk) begin : ratio_driver
    bit offer;
    offer = rst_n && !ratio_hold && ratio_queue.size() > 0 && $urandom_range(99) >= ratio_gap_percent;
    ratio_valid = offer;
    ratio_data = offer ? ratio_queue[0] : {$urandom, $urandom};
    if (offer && ratio_ready === 1'b1) begin
      ratio_serial++;
      void'(ratio_queue.pop_front());
    end
  end

  // TILE REQUEST DRIVER

  typedef struct packed {
    logic write;
    logic [9:0] addr;
    logic [127:0] data;
  } tile_request_t;

  tile_request_t tile_queue[$];
  int tile_serial = 0;
  int tile_accept_cycle[int];
  bit tile_hold = 0;
  int tile_gap_percent = 0;

  always @(negedge clk) begin : tile_driver
    bit offer;
    offer = rst_n && !tile_hold && tile_queue.size() > 0 &&
            (tile_gap_percent == 0 || $urandom_range(99) >= tile_gap_percent);
    tile_req_valid = offer;
    tile_req_write = offer ? tile_queue[0].write : 1'($urandom);
    tile_req_addr = offer ? tile_queue[0].addr : 10'($urandom);
    tile_req_wdata = offer ? tile_queue[0].data : {4{$urandom}};
    if (offer && tile_req_ready === 1'b1) begin
      tile_accept_cycle[tile_serial] = cycle + 1;
      tile_serial++;
      void'(tile_queue.pop_front());
    end
  end

  // OUTPUT MONITORS

  typedef struct packed {
    logic [127:0] data;
    logic [127:0] alternative;
    logic known;
    logic has_alternative;
  } tile_expect_t;

  logic [127:0] sum_expected[$];
  tile_expect_t tile_expected[$];
  int sum_serial = 0;
  int sum_accept_cycle[int];
  int tile_rsp_serial = 0;
  logic [127:0] last_tile_rsp;
  int sum_stall_percent = 0;
  int tile_rsp_stall_percent = 0;
  bit sum_block = 0;
  bit tile_rsp_block = 0;
  bit sum_waiting = 0;
  bit tile_rsp_waiting = 0;
  logic [127:0] sum_waiting_data;
  logic [127:0] tile_rsp_waiting_data;

  function automatic bit core_in_reset();
    return !rst_n && core_reset_edges >= 1;
  endfunction

  always @(negedge clk) begin : core_monitor
    sum_ready = rst_n && !sum_block && $urandom_range(99) >= sum_stall_percent;
    tile_rsp_ready = rst_n && !tile_rsp_block && $urandom_range(99) >= tile_rsp_stall_percent;
    if (checks_on && core_in_reset()) begin
      if (row_ready !== 1'b0 || ratio_ready !== 1'b0 || tile_req_ready !== 1'b0)
        fail($sformatf("ready in core reset (row %b, ratio %b, tile %b)", row_ready, ratio_ready, tile_req_ready));
      if (sum_valid !== 1'b0 || tile_rsp_valid !== 1'b0)
        fail($sformatf("valid in core reset (sum %b, tile %b)", sum_valid, tile_rsp_valid));
      sum_waiting = 0;
      tile_rsp_waiting = 0;
    end else if (checks_on && rst_n) begin
      if ($isunknown({row_ready, ratio_ready, tile_req_ready, sum_valid, tile_rsp_valid}))
        fail("unknown ready or valid");

      // line sums
      if (sum_waiting && (sum_valid !== 1'b1 || sum_data !== sum_waiting_data))
        fail("sum beat withdrawn or changed before its handshake");
      sum_waiting = sum_valid === 1'b1 && !sum_ready;
      sum_waiting_data = sum_data;
      if (sum_valid === 1'b1 && sum_ready) begin
        if (sum_expected.size() == 0) fail($sformatf("sum beat %h with none expected", sum_data));
        else begin
          logic [127:0] expected;
          expected = sum_expected.pop_front();
          if (sum_data !== expected)
            fail($sformatf("sum beat %0d: expected %h, seen %h", sum_serial, expected, sum_data));
        end
        sum_accept_cycle[sum_serial] = cycle + 1;
        sum_serial++;
      end

      // tile responses
      if (tile_rsp_waiting && (tile_rsp_valid !== 1'b1 || tile_rsp_rdata !== tile_rsp_waiting_data))
        fail("tile response withdrawn or changed before its handshake");
      tile_rsp_waiting = tile_rsp_valid === 1'b1 && !tile_rsp_ready;
      tile_rsp_waiting_data = tile_rsp_rdata;
      if (tile_rsp_valid === 1'b1 && tile_rsp_ready) begin
        if (tile_expected.size() == 0) fail($sformatf("tile response %h with no read outstanding", tile_rsp_rdata));
        else begin
          tile_expect_t expected;
          bit match;
          expected = tile_expected.pop_front();
          match = tile_rsp_rdata === expected.data ||
                  (expected.has_alternative && tile_rsp_rdata === expected.alternative);
          if (expected.known && !match)
            fail($sformatf("tile response %0d: expected %h, seen %h", tile_rsp_serial, expected.data, tile_rsp_rdata));
        end
        last_tile_rsp = tile_rsp_rdata;
        tile_rsp_serial++;
      end
    end
  end

  // READIES AFTER A CORE RESET
  // The readies must be up by the fourth clk edge after rst_n rises, and by the second
  // when scan_mode hands rst_n straight to the core.

  int release_edges = 0;
  bit [2:0] readies_seen = '0;

  always @(posedge clk) release_edges <= rst_n ? release_edges + int'(release_edges < 8) : 0;

  always @(negedge clk) begin : release_monitor
    if (!rst_n) readies_seen = '0;
    else begin
      readies_seen |= {row_ready === 1'b1, ratio_ready === 1'b1, tile_req_ready === 1'b1};
      if (checks_on && release_edges == 4 && readies_seen != 3'b111)
        fail($sformatf("readies %b not all seen by the fourth edge after rst_n rose", readies_seen));
      if (checks_on && scan_mode && release_edges == 2 && readies_seen != 3'b111)
        fail("scan_mode did not bypass the core reset synchronizer");
    end
  end

  // AHB-LITE MASTER AND MONITOR
  // The master is the only one on the bus. A transfer list is run with pipelined address
  // and data phases, and an AHB-Lite reset abandons whatever is left of it.

  typedef struct packed {
    logic sel;
    logic write;
    logic [7:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
  } ahb_op_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic error;
    logic aborted;
  } ahb_result_t;

  ahb_op_t ahb_ops[$];
  ahb_result_t ahb_results[$];
  int ahb_next = 0;
  int ahb_data = -1;
  bit ahb_error_first = 0;
  bit ahb_started = 0;

  always @(negedge hclk) begin : ahb_master
    bit ready;
    if (!ahb_hresetn) begin
      if (ahb_reset_edges >= 1 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b during AHB-Lite reset", ahb_hreadyout, ahb_hresp));
      while (ahb_results.size() < ahb_ops.size()) ahb_results.push_back('{rdata: '0, error: 0, aborted: 1});
      ahb_data = -1;
      ahb_error_first = 0;
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      if (ahb_reset_edges >= 1) ahb_started = 1;
    end else if (ahb_started) begin
      ready = ahb_hreadyout;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("unknown hreadyout or hresp");

      // response checks
      if (ahb_data < 0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("hreadyout %b hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      end else begin
        if (ahb_hresp === 1'b1 && ready && !ahb_error_first) fail("ERROR response without its first cycle");
        if (ahb_error_first && !(ahb_hresp === 1'b1 && ready)) fail("ERROR response not completed in its second cycle");
      end
      ahb_error_first = ahb_data >= 0 && ahb_hresp === 1'b1 && !ready;

      // data phase
      if (ahb_data >= 0) begin
        ahb_hwdata = ahb_ops[ahb_data].wdata;
        if (ready) begin
          ahb_results.push_back('{rdata: ahb_hrdata, error: ahb_hresp, aborted: 0});
          ahb_data = -1;
        end
      end

      // address phase
      if (ahb_next < ahb_ops.size()) begin
        ahb_hsel = ahb_ops[ahb_next].sel;
        ahb_htrans = 2'b10;
        ahb_haddr = ahb_ops[ahb_next].addr;
        ahb_hwrite = ahb_ops[ahb_next].write;
        ahb_hsize = ahb_ops[ahb_next].size;
        if (ready) begin
          if (ahb_ops[ahb_next].sel) ahb_data = ahb_next;
          else ahb_results.push_back('{rdata: '0, error: 0, aborted: 0});
          ahb_next++;
        end
      end else begin
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_haddr = 8'($urandom);
        ahb_hwrite = 1'($urandom);
      end
    end
  end

  // Starts a list of transfers, run back to back.
  task automatic ahb_start(input ahb_op_t ops[$]);
    while (ahb_next < ahb_ops.size() || ahb_data >= 0) @(negedge hclk);
    ahb_results = {};
    ahb_next = 0;
    ahb_ops = ops;
  endtask

  task automatic ahb_finish(output ahb_result_t results[$]);
    int limit = 4000;
    while (ahb_results.size() < ahb_ops.size() && limit > 0) begin
      @(negedge hclk);
      limit--;
    end
    if (limit == 0) fail("AHB-Lite transfer never completed");
    results = ahb_results;
    ahb_ops = {};
    ahb_results = {};
    ahb_next = 0;
  endtask

  task automatic ahb_run(input ahb_op_t ops[$], output ahb_result_t results[$]);
    ahb_start(ops);
    ahb_finish(results);
  endtask

  function automatic ahb_op_t ahb_op(bit write, logic [7:0] addr, logic [31:0] data = 0, logic [2:0] size = 3'b010);
    return '{sel: 1, write: write, addr: addr, size: size, wdata: data};
  endfunction

  // register model: what a read of a core or status register returns
  function automatic logic [31:0] register_value(logic [7:0] addr);
    case (addr)
      CTRL: return {31'h0, ctrl_enable};
      ROWS: return rows_expected;
      ENTRIES: return entries_expected;
      default:
        if (addr >= DIAG_MAP0 && addr < DIAG_MAP0 + 16) return model.diag_map[32 * addr[3:2] +: 32];
        else if (addr >= MID_MAP0 && addr < MID_MAP0 + 16) return model.mid_map[32 * addr[3:2] +: 32];
    endcase
    return 'x;
  endfunction

  function automatic void register_written(logic [7:0] addr, logic [31:0] data);
    if (addr == CTRL) ctrl_enable = data[0];
    else if (addr >= DIAG_MAP0 && addr < DIAG_MAP0 + 16) model.diag_map[32 * addr[3:2] +: 32] = data;
    else if (addr >= MID_MAP0 && addr < MID_MAP0 + 16) model.mid_map[32 * addr[3:2] +: 32] = data;
  endfunction

  task automatic reg_write(logic [7:0] addr, logic [31:0] data, bit expect_error = 0);
    ahb_result_t results[$];
    ahb_run('{ahb_op(1, addr, data)}, results);
    if (results[0].aborted) fail($sformatf("write of %h abandoned", addr));
    else if (results[0].error !== expect_error)
      fail($sformatf("write of %h: response %b, expected %b", addr, results[0].error, expect_error));
    if (!expect_error) register_written(addr, data);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data, input bit expect_error = 0);
    ahb_result_t results[$];
    ahb_run('{ahb_op(0, addr)}, results);
    data = results[0].rdata;
    if (results[0].aborted) fail($sformatf("read of %h abandoned", addr));
    else if (results[0].error !== expect_error)
      fail($sformatf("read of %h: response %b, expected %b", addr, results[0].error, expect_error));
  endtask

  task automatic reg_check(logic [7:0] addr);
    logic [31:0] data;
    logic [31:0] expected = register_value(addr);
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("register %h: expected %h, seen %h", addr, expected, data));
  endtask

  task automatic check_zero(logic [7:0] addr);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== 32'h0) fail($sformatf("register %h: expected 0, seen %h", addr, data));
  endtask

  task automatic check_maps_and_control();
    reg_check(CTRL);
    for (int k = 0; k < 4; k++) begin
      reg_check(DIAG_MAP0 + 8'(4 * k));
      reg_check(MID_MAP0 + 8'(4 * k));
    end
  endtask

  task automatic write_maps();
    for (int k = 0; k < 4; k++) begin
      reg_write(DIAG_MAP0 + 8'(4 * k), model.diag_map[32 * k +: 32]);
      reg_write(MID_MAP0 + 8'(4 * k), model.mid_map[32 * k +: 32]);
    end
  endtask

  task automatic wait_status_clear(int bit_index);
    logic [31:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      reg_read(STATUS, status);
      if (status[bit_index] === 1'b0) return;
    end
    fail($sformatf("STATUS bit %0d never cleared", bit_index));
  endtask

  // The host rule for the alias maps: rows that depend on a write wait for update_pending to clear.
  task automatic wait_applied();
    wait_status_clear(1);
  endtask

  // The host rule for the tile: back rows give no response, so ROWS is polled.
  // ROWS moves while it is read, but every read must lie between the last one and the rows sent.
  task automatic wait_rows();
    logic [31:0] rows;
    logic [31:0] previous = 0;
    for (int tries = 0; tries < 400; tries++) begin
      reg_read(ROWS, rows);
      if (rows === rows_expected) return;
      if (rows < previous || rows > rows_expected)
        fail($sformatf("ROWS read %0d after %0d with %0d rows sent", rows, previous, rows_expected));
      previous = rows;
    end
    fail($sformatf("ROWS never reached %0d (seen %0d)", rows_expected, rows));
  endtask

  // CORE-SIDE HELPERS

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ports(int limit = 100000);
    while ((row_queue.size() || ratio_queue.size() || tile_queue.size() || sum_expected.size() ||
            tile_expected.size()) && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (limit == 0)
      fail($sformatf("ports stuck: %0d row beats, %0d ratio beats, %0d tile requests, %0d sum beats, %0d responses left",
                     row_queue.size(), ratio_queue.size(), tile_queue.size(), sum_expected.size(), tile_expected.size()));
  endtask

  task automatic wait_tile(int limit, string message);
    while ((tile_queue.size() || tile_expected.size()) && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (limit == 0) fail(message);
  endtask

  task automatic wait_quiet();
    wait_ports();
    wait_rows();
  endtask

  function automatic void push_ratios(logic [15:0] ratios [16]);
    for (int k = 0; k < 4; k++)
      ratio_queue.push_back({ratios[4 * k + 3], ratios[4 * k + 2], ratios[4 * k + 1], ratios[4 * k]});
  endfunction

  // Queues a row at the row port. The model is updated now unless the caller does it later.
  function automatic int send_row(row_t row, logic [15:0] ratios [16], bit update_model = 1);
    logic [63:0] beats[$];
    int first = row_serial + row_queue.size();
    encode_row(row, beats);
    foreach (beats[i]) row_queue.push_back(beats[i]);
    if (row.back) push_ratios(ratios);
    if (update_model) apply_row(row, ratios);
    return first;
  endfunction

  function automatic void apply_row(row_t row, logic [15:0] ratios [16]);
    rows_expected++;
    entries_expected += row.count();
    if (row.back) model.back(row, ratios);
    else begin
      logic [127:0] beats[4];
      model.forward(row, beats);
      foreach (beats[k]) sum_expected.push_back(beats[k]);
    end
  endfunction

  function automatic void tile_write(logic [9:0] addr, logic [127:0] data);
    tile_queue.push_back('{write: 1, addr: addr, data: data});
    model.tile_write(addr, data);
  endfunction

  function automatic void forget_beat(logic [9:0] addr);
    for (int half = 0; half < 2; half++)
      if (addr[9]) model.correction_known[2 * addr[8:7] + half][addr[6:0]] = 0;
      else model.image_known[addr[7:6]][2 * addr[5:0] + half] = 0;
  endfunction

  function automatic void tile_read(logic [9:0] addr);
    bit known;
    logic [127:0] data = model.tile_read(addr, known);
    tile_queue.push_back('{write: 0, addr: addr, data: {4{$urandom}}});
    tile_expected.push_back('{data: data, alternative: '0, known: known, has_alternative: 0});
  endfunction

  function automatic logic [15:0] random_ratio();
    return 16'($urandom);
  endfunction

  function automatic void random_ratios(ref logic [15:0] ratios [16]);
    foreach (ratios[g]) ratios[g] = random_ratio();
  endfunction

  // a row over the given words, with random slots and weights
  function automatic row_t random_row(bit back, int count, int words[$], bit [15:0] mask = 0);
    row_t row = new();
    row.back = back;
    row.mask = mask;
    repeat (count) row.add(words[$urandom_range(words.size() - 1)] * 16 + $urandom_range(15), $urandom_range(255));
    return row;
  endfunction

  function automatic row_t single_row(bit back, int index, int weight, bit [15:0] mask = 0);
    row_t row = new();
    row.back = back;
    row.mask = mask;
    row.add(index, weight);
    return row;
  endfunction

  // Forward rows with fixed content: long codes throughout, or short codes after the first entry.
  function automatic row_t coded_row(int count, bit long_codes, int base);
    row_t row = new();
    row.back = 0;
    row.mask = 0;
    for (int i = 0; i < count; i++)
      row.add(long_codes ? base + (i % 2) * 640 + i / 2 : base + i, (37 * i + 11) % 256);
    return row;
  endfunction

  function automatic row_t listed_row(int indices[$]);
    row_t row = new();
    row.back = 0;
    row.mask = 0;
    foreach (indices[i]) row.add(indices[i], (53 * i + 7) % 256);
    return row;
  endfunction

  task automatic drain_words(int words[$]);
    foreach (words[i])
      for (int r = 0; r < 4; r++) tile_read(10'h200 | 10'(r << 7) | 10'(words[i]));
  endtask

  task automatic drain_all();
    for (int a = 0; a < 512; a++) tile_read(10'h200 | 10'(a));
  endtask

  task automatic load_random_tile();
    for (int a = 0; a < 256; a++) tile_write(10'(a), {$urandom, $urandom, $urandom, $urandom});
    for (int a = 0; a < 512; a++) tile_write(10'h200 | 10'(a), {$urandom, $urandom, $urandom, $urandom} & {4{32'h0FFF_FFFF}});
  endtask

  // Resets the core alone and leaves the bench's side as the design must be after it.
  // The release falls on a clk falling edge, or just after an hclk rising edge.
  task automatic core_reset(int hold_cycles, bit release_after_hclk = 0);
    @(negedge clk);
    rst_n = 0;
    row_queue = {};
    ratio_queue = {};
    tile_queue = {};
    sum_expected = {};
    tile_expected = {};
    repeat (hold_cycles) @(negedge clk);
    if (release_after_hclk) @(posedge hclk) #0.1;
    rst_n = 1;
    ctrl_enable = 0;
    model.diag_map = '0;
    model.mid_map = '0;
    rows_expected = 0;
    entries_expected = 0;
  endtask

  task automatic wait_core_running();
    wait_status_clear(0);
  endtask

  // Both resets from power-up.
  task automatic power_up();
    checks_on = 0;
    rst_n = 0;
    ahb_hresetn = 0;
    repeat (6) @(negedge hclk);
    checks_on = 1;
    @(posedge hclk);
    #0.1 ahb_hresetn = 1;
    wait_cycles(8);
    rst_n = 1;
    wait_core_running();
    reg_check(CTRL);
    reg_check(ROWS);
    reg_check(ENTRIES);
    check_zero(STALLS);
  endtask

  // Geometric maps, enable, and a random image and corrections.
  task automatic bring_up();
    power_up();
    model.geometric_maps();
    write_maps();
    reg_write(CTRL, 1);
    load_random_tile();
    wait_applied();
    wait_ports();
  endtask

  // WORKLOAD

  logic [63:0] workload_rows [0:8191];
  logic [63:0] workload_ratios [0:8191];
  logic [127:0] workload_image [0:255];
  logic [31:0] workload_maps [0:7];
  logic [127:0] workload_sums [0:8191];
  logic [127:0] workload_corrections [0:511];
  logic [15:0] no_ratios [16];

  // The bench cannot see issue, so it times a row of one entry at an idle engine from its
  // header's handshake to its first sum beat. Every other measurement subtracts this latency.
  task automatic calibrate(int index, output int latency);
    int header;
    int first_sum;
    wait_ports();
    wait_cycles(30);
    first_sum = sum_serial + sum_expected.size();
    header = send_row(single_row(0, index, 77), no_ratios);
    wait_ports();
    latency = sum_accept_cycle[first_sum] - row_accept_cycle[header];
    $display("FIGURE row_to_sum_latency %0d", latency);
  endtask

  task automatic test_workload();
    logic [63:0] beats[$];
    row_t rows[$];
    int headers[$];
    int entries = 0;
    int latency;
    int first_header;
    int last_sum;
    int window;
    logic [15:0] ratios [16];

    foreach (workload_rows[i]) workload_rows[i] = '1;
    $readmemh("tests/cases/workload_rows.hex", workload_rows);
    $readmemh("tests/cases/workload_ratios.hex", workload_ratios);
    $readmemh("tests/cases/workload_image.hex", workload_image);
    $readmemh("tests/cases/workload_maps.hex", workload_maps);
    $readmemh("tests/cases/workload_sums.hex", workload_sums);
    $readmemh("tests/cases/workload_corrections.hex", workload_corrections);
    for (int i = 0; i < 8192 && workload_rows[i] !== '1; i++) beats.push_back(workload_rows[i]);
    decode_rows(beats, rows, headers);
    foreach (rows[r]) entries += rows[r].count();
    $display("workload: %0d rows, %0d entries, %0d beats", rows.size(), entries, beats.size());

    // set-up
    power_up();
    model.geometric_maps();
    for (int k = 0; k < 4; k++) begin
      if (workload_maps[k] !== model.diag_map[32 * k +: 32] || workload_maps[k + 4] !== model.mid_map[32 * k +: 32])
        fail($sformatf("workload maps differ from the model's geometry in word %0d", k));
    end
    write_maps();
    reg_write(CTRL, 1);
    for (int a = 0; a < 256; a++) tile_write(10'(a), workload_image[a]);
    for (int a = 0; a < 512; a++) tile_write(10'h200 | 10'(a), '0);
    wait_applied();
    calibrate(rows[0].index[0], latency);

    // forward pass
    first_header = row_serial + row_queue.size();
    foreach (beats[i]) row_queue.push_back(beats[i]);
    foreach (rows[r]) begin
      int first = sum_expected.size();
      apply_row(rows[r], no_ratios);
      for (int k = 0; k < 4; k++)
        if (sum_expected[first + k] !== workload_sums[4 * r + k]) fail($sformatf("model line sums differ from the workload file in row %0d", r));
    end
    last_sum = sum_serial + sum_expected.size() - 4;
    wait_quiet();
    reg_check(ENTRIES);
    if ($test$plusargs("verbose")) begin
      int done = 0;
      foreach (rows[r]) begin
        int first_beat = last_sum - 4 * (rows.size() - 1 - r);
        done += rows[r].count();
        $display("row %0d: %0d entries, sums at %0d, lag %0d", r, rows[r].count(), sum_accept_cycle[first_beat],
                 sum_accept_cycle[first_beat] - row_accept_cycle[first_header] - latency - done + 1);
      end
    end
    window = sum_accept_cycle[last_sum] - row_accept_cycle[first_header] - latency + 1;
    $display("forward pass: %0d entries, issue window %0d cycles", entries, window);
    $display("FIGURE forward_entries_per_cycle %0.4f", real'(entries) / real'(window));

    // back pass, with the ratio queue filled before the first header and a one-entry
    // forward row behind the last back row to mark its end
    for (int i = 0; i < 4 * rows.size(); i++) ratio_queue.push_back(workload_ratios[i]);
    wait_cycles(40);
    first_header = row_serial + row_queue.size();
    foreach (headers[r]) beats[headers[r]][8] = 1'b1;
    foreach (beats[i]) row_queue.push_back(beats[i]);
    foreach (rows[r]) begin
      rows[r].back = 1;
      for (int g = 0; g < 16; g++) ratios[g] = workload_ratios[4 * r + g / 4][16 * (g % 4) +: 16];
      apply_row(rows[r], ratios);
    end
    last_sum = sum_serial + sum_expected.size();
    void'(send_row(single_row(0, rows[0].index[0], 33), no_ratios));
    wait_quiet();
    window = sum_accept_cycle[last_sum] - row_accept_cycle[first_header] - latency;
    $display("back pass: %0d entries, issue window %0d cycles", entries, window);
    $display("FIGURE back_entries_per_cycle %0.4f", real'(entries) / real'(window));

    // drain
    for (int a = 0; a < 512; a++)
      if (model.peek(10'h200 | 10'(a)) !== workload_corrections[a])
        fail($sformatf("model corrections differ from the workload file at beat %0d", a));
    drain_all();
    wait_ports();
    reg_check(ROWS);
    reg_check(ENTRIES);
  endtask

  // RESETS

  task automatic test_resets();
    int words_a[$];
    int words_b[$];
    int header;
    row_t row_a;
    row_t row_b;
    logic [15:0] ratios_a [16];
    logic [15:0] ratios_b [16];
    logic [31:0] data;
    ahb_result_t results[$];

    bring_up();

    // core reset in the middle of a back row
    repeat (8) words_a.push_back($urandom_range(WORDS - 1));
    row_a = random_row(1, 200, words_a);
    random_ratios(ratios_a);
    header = send_row(row_a, ratios_a, 0);
    model.forget_words(row_a);
    while (!row_accept_cycle.exists(header)) @(negedge clk);
    wait_cycles(60);
    fork
      core_reset(90);
      begin
        wait_cycles(20);
        reg_read(STATUS, data);
        if (data[0] !== 1'b1) fail("STATUS.core_in_reset clear during core reset");
        reg_read(CTRL, data, 1);
        reg_write(DIAG_MAP0, 32'hFFFF_FFFF, 1);
        reg_read(ROWS, data, 1);
        reg_read(DIAG_MAP0 + 8'h4, data, 1);
      end
    join

    // row, ratios and tile requests wait at the ports from the cycle after the reset
    repeat (2) words_b.push_back($urandom_range(WORDS - 1));
    row_b = random_row(1, 3, words_b);
    random_ratios(ratios_b);
    header = send_row(row_b, ratios_b, 0);
    for (int a = 0; a < 256; a += 17) tile_read(10'(a));
    drain_all();
    wait_ports();
    wait_core_running();
    reg_check(CTRL);
    reg_check(ROWS);
    reg_check(ENTRIES);
    check_maps_and_control();

    // the held back row runs once the host restores the maps and enable
    model.geometric_maps();
    write_maps();
    reg_write(CTRL, 1);
    apply_row(row_b, ratios_b);
    wait_quiet();
    drain_words(words_b);
    wait_ports();

    // core reset while an AHB-Lite access waits: a write behind a pending write, a read
    // behind a pending write, and a read waiting for its acknowledge
    for (int kind = 0; kind < 3; kind++) reset_during_access(kind);

    // Core reset in a stream of tile writes. The beats being written may be left partly
    // written, and every other beat must keep its contents. Writes give no response, so
    // a read closes the rewrite to show that it has been served before the next reset.
    begin
      logic [9:0] written[$];
      for (int i = 0; i < 48; i++) begin
        logic [9:0] addr = i % 2 ? 10'h200 | 10'($urandom_range(511)) : 10'($urandom_range(255));
        written.push_back(addr);
        tile_write(addr, {$urandom, $urandom, $urandom, $urandom} & {4{32'h0FFF_FFFF}});
      end
      while (tile_queue.size() > 30) @(negedge clk);
      core_reset(20);
      foreach (written[i]) forget_beat(written[i]);
      wait_core_running();
      restore_after_reset();
      for (int a = 0; a < 256; a++) tile_read(10'(a));
      drain_all();
      foreach (written[i])
        if (written[i][9] == 1'b0) tile_write(written[i], {$urandom, $urandom, $urandom, $urandom});
      tile_read(10'h000);
      wait_ports();
    end

    // scan_mode hands rst_n to both domains without the synchronizers, so STATUS sampled
    // at the first hclk edge after the release already shows the core out of reset
    scan_mode = 1;
    core_reset(16, 1);
    reg_read(STATUS, data);
    if (data[0] !== 1'b0) fail("scan_mode did not bypass the hclk reset synchronizer");
    repeat (4) @(posedge hclk);
    @(negedge clk);
    scan_mode = 0;
    wait_core_running();
    check_maps_and_control();
    restore_after_reset();

    // AHB-Lite reset alone, with a core read waiting and core traffic running
    begin
      int words[$] = '{3, 17, 30, 41, 58, 77, 90};
      logic [31:0] spare = 32'h5A5A_0000 | 32'($urandom_range(16'hFFFF));
      logic [31:0] diag3 = {spare[31:16], model.diag_map[96 +: 16]};
      for (int i = 0; i < 24; i++) begin
        logic [15:0] ratios [16];
        random_ratios(ratios);
        header = send_row(random_row(i % 3 == 0, 24, words), ratios);
        if (i == 0) while (!row_accept_cycle.exists(header)) @(negedge clk);
      end
      ahb_start('{ahb_op(0, ROWS)});
      repeat (2) @(posedge hclk);
      #0.1 ahb_hresetn = 0;
      repeat (4) @(posedge hclk);
      ahb_finish(results);
      if (!results[0].aborted) $display("note: the ROWS read finished before the AHB-Lite reset");

      // write and read in the first cycle after the release; words 112 to 127 hold no voxel
      #0.1 ahb_hresetn = 1;
      ahb_run('{ahb_op(1, DIAG_MAP0 + 8'hC, diag3), ahb_op(0, DIAG_MAP0 + 8'hC)}, results);
      if (results[0].error !== 1'b0 || results[1].error !== 1'b0 || results[0].aborted || results[1].aborted)
        fail("first transfers after the AHB-Lite reset failed");
      if (results[1].rdata !== diag3)
        fail($sformatf("DIAG_MAP3 read after the AHB-Lite reset: expected %h, seen %h", diag3, results[1].rdata));
      register_written(DIAG_MAP0 + 8'hC, diag3);
      wait_quiet();
      check_maps_and_control();
      drain_words(words);
      wait_ports();
    end
  endtask

  task automatic restore_after_reset();
    model.geometric_maps();
    write_maps();
    reg_write(CTRL, 1);
    wait_applied();
  endtask

  // A forward row is left open by holding its later beats, so a map write waits for the
  // row to end, and the core reset then lands while the access under test waits.
  task automatic reset_during_access(int kind);
    logic [31:0] status;
    logic [31:0] value = 32'h00A5_0000 | 32'(kind);
    ahb_result_t results[$];
    ahb_op_t ops[$];
    row_t row = random_row(0, 60, '{4, 44, 64});
    int header;

    wait_ports();
    header = send_row(row, no_ratios, 0);
    while (row_serial < header + 3) @(negedge clk);
    row_hold = 1;
    wait_cycles(30);

    case (kind)
      0: ops = '{ahb_op(1, DIAG_MAP0, value), ahb_op(1, MID_MAP0, value)};
      1: ops = '{ahb_op(1, DIAG_MAP0, value), ahb_op(0, ROWS)};
      default: ops = '{ahb_op(0, ROWS)};
    endcase
    ahb_start(ops);
    if (kind < 2) begin
      while (ahb_results.size() == 0) @(negedge hclk);
      repeat (4) @(posedge hclk);
    end else begin
      // two hclk edges after its address phase the read has raised its request
      while (ahb_next == 0) @(negedge hclk);
      repeat (2) @(posedge hclk);
    end
    fork
      core_reset(20);
      ahb_finish(results);
    join
    row_hold = 0;

    if (kind < 2 && (results[0].aborted || results[0].error !== 1'b0))
      fail($sformatf("access case %0d: the first write was not answered OKAY", kind));
    if (results[ops.size() - 1].aborted || results[ops.size() - 1].error !== 1'b1)
      fail($sformatf("access case %0d: the waiting access did not end with ERROR at the core reset", kind));

    // STATUS clears core_in_reset by the third hclk edge, and the write was dropped
    repeat (3) @(posedge hclk);
    reg_read(STATUS, status);
    if (status !== 32'h0) fail($sformatf("access case %0d: STATUS %h after the core reset", kind, status));
    check_maps_and_control();
    reg_check(ROWS);
    restore_after_reset();
  endtask

  // HAZARDS

  task automatic test_hazards();
    int r1_words[4] = '{0, 9, 29, 57};
    logic [15:0] ratios [16];
    int latency;
    int header;
    bit [31:0] stalls_before;
    logic [31:0] data;

    bring_up();

    // R1: single forward and back rows alternating on one word
    foreach (r1_words[w]) begin
      int word = r1_words[w];
      for (int i = 0; i < 24; i++) begin
        random_ratios(ratios);
        void'(send_row(single_row(i % 2, word * 16 + $urandom_range(15), $urandom_range(1, 255)), ratios));
      end
      for (int i = 0; i < 12; i++) begin
        random_ratios(ratios);
        void'(send_row(random_row(i % 2 == 1, 2, '{word}), ratios));
      end
    end
    wait_quiet();
    drain_words('{0, 9, 29, 57});
    wait_ports();

    // R2: ratios starved between back rows that share a word across the boundary
    for (int gap = 0; gap < 24; gap++) begin
      int word = 30 + gap;
      row_t first = random_row(1, 6, '{word, word + 40});
      row_t second = random_row(1, 4, '{word, word + 40});
      first.index[5] = word * 16 + $urandom_range(15);
      second.index[0] = word * 16 + $urandom_range(15);
      wait_cycles(20);
      random_ratios(ratios);
      header = send_row(first, ratios);
      while (ratio_queue.size()) @(negedge clk);
      ratio_hold = 1;
      random_ratios(ratios);
      void'(send_row(second, ratios));
      while (!row_accept_cycle.exists(header)) @(negedge clk);
      wait_cycles(gap);
      ratio_hold = 0;
    end
    wait_quiet();
    for (int gap = 0; gap < 24; gap++) drain_words('{30 + gap, 70 + gap});
    wait_ports();

    // A long starvation holds a ready back row and counts stall cycles. ROWS must not count
    // the row, and a drain of its word passes it, since the row cannot issue.
    reg_read(STALLS, stalls_before);
    begin
      row_t starved = random_row(1, 5, '{12, 13});
      random_ratios(ratios);
      ratio_hold = 1;
      header = send_row(starved, ratios, 0);
      wait_cycles(200);
      reg_read(ROWS, data);
      if (data !== rows_expected) fail($sformatf("ROWS %0d counts a back row that waits for its ratios", data));
      drain_words('{12});
      wait_tile(200, "a drain was held by a back row that waits for its ratios");
      ratio_hold = 0;
      apply_row(starved, ratios);
    end
    wait_quiet();
    reg_read(STALLS, data);
    if (data - stalls_before < 100) fail($sformatf("STALLS rose by %0d over a 200-cycle ratio starvation", data - stalls_before));
    reg_read(STALLS, stalls_before);
    wait_cycles(50);
    reg_read(STALLS, data);
    if (data !== stalls_before) fail("STALLS counted while idle");
    drain_words('{12, 13});
    wait_ports();

    // R3: runs of short rows do not stall issue
    calibrate(5 * 16, latency);
    for (int p = 0; p < 5; p++) begin
      row_t rows[$];
      int first_header;
      int last_sum;
      int entries = 0;
      int window;
      case (p)
        0: rows = '{coded_row(20, 0, 300), coded_row(1, 1, 900), coded_row(20, 0, 40)};
        1: rows = '{coded_row(20, 1, 300), coded_row(1, 1, 900), coded_row(1, 1, 1200), coded_row(20, 0, 40)};
        2: rows = '{coded_row(20, 0, 300), coded_row(2, 0, 5), coded_row(2, 0, 9), coded_row(20, 0, 40)};
        3: rows = '{coded_row(20, 1, 300), coded_row(2, 1, 700), coded_row(1, 1, 1500), coded_row(20, 1, 40)};
        default: rows = '{listed_row('{'h5ce, 'h5c2, 'h5ce, 'h5ce, 'h5cd, 'h103, 'h5c2, 'h5c7, 'h10f, 'h105,
                                        'h104, 'h5c0, 'h105, 'h106, 'h5c0, 'h5cc, 'h5ca, 'h10c, 'h5ce, 'h5ce}),
                          listed_row('{'h15e}), listed_row('{'h5c}),
                          listed_row('{'h438, 'h1ef, 'h1ef, 'h434, 'h43e, 'h43f, 'h1e7, 'h435, 'h1e4, 'h1e2,
                                        'h1e1, 'h1e3, 'h43d, 'h1e7, 'h1e0, 'h436, 'h43d, 'h432, 'h43f, 'h1ec})};
      endcase
      wait_ports();
      wait_cycles(30);
      first_header = row_serial + row_queue.size();
      foreach (rows[i]) begin
        last_sum = sum_serial + sum_expected.size();
        void'(send_row(rows[i], no_ratios));
        entries += rows[i].count();
      end
      wait_ports();
      window = sum_accept_cycle[last_sum] - row_accept_cycle[first_header] - latency + 1;
      if (window != entries) fail($sformatf("short-row pattern %0d: %0d entries issued over %0d cycles", p, entries, window));
    end
    for (int i = 0; i < 40; i++) begin
      int count = i % 10 < 8 ? $urandom_range(1, 3) : 20;
      random_ratios(ratios);
      void'(send_row(random_row(i >= 20, count, '{$urandom_range(111), $urandom_range(111)}), ratios));
    end
    wait_quiet();
    drain_all();
    wait_ports();

    // R4: a tile request and a header in one cycle at an idle engine; the tile goes first
    for (int i = 0; i < 4; i++) begin
      int word = 2 * $urandom_range(55);
      logic [9:0] image_addr = 10'((i % 4) << 6 | word / 2);
      logic [9:0] correction_addr = 10'h200 | 10'((i % 4) << 7 | word);
      row_t row = random_row(i % 2, 6, '{word});
      int tile;
      foreach (row.index[e]) row.index[e] = word * 16 + (i % 4) * 4 + $urandom_range(3);
      wait_ports();
      wait_cycles(30);
      @(posedge clk);
      tile = tile_serial;
      if (row.back) tile_read(correction_addr);
      else tile_write(image_addr, {$urandom, $urandom, $urandom, $urandom});
      random_ratios(ratios);
      header = send_row(row, ratios);
      wait_ports();
      if (tile_accept_cycle[tile] != row_accept_cycle[header])
        fail("tile request and header were not accepted in one cycle at idle");
    end
    wait_quiet();

    // R4: a tile request during a pass is served at the next row boundary
    for (int i = 0; i < 2; i++) begin
      int word = 60 + i;
      row_t during = random_row(i == 1, 120, '{word, word + 20, word + 40});
      row_t after = random_row(i == 1, 10, '{word});
      logic [15:0] ratios_after [16];
      random_ratios(ratios);
      random_ratios(ratios_after);
      wait_ports();
      header = send_row(during, ratios);
      void'(send_row(after, ratios_after, 0));
      while (!row_accept_cycle.exists(header)) @(negedge clk);
      wait_cycles(30);
      if (i == 0) tile_write(10'(word / 2), {$urandom, $urandom, $urandom, $urandom});
      else tile_read(10'h200 | 10'(word));
      apply_row(after, ratios_after);
      wait_quiet();
    end
    drain_all();
    wait_ports();
  endtask

  // LIMITS

  task automatic test_limits();
    int saturated_words[4] = '{0, 2, 28, 29};
    logic [7:0] unmapped[7] = '{8'h14, 8'h18, 8'h1C, 8'h40, 8'h44, 8'h80, 8'hFC};
    logic [7:0] read_only[4] = '{STATUS, ROWS, ENTRIES, STALLS};
    logic [15:0] ratios [16];
    logic [31:0] data;
    ahb_result_t results[$];
    int words[$];
    int header;

    bring_up();

    // long back-pressure on the sum port and the tile response port
    sum_block = 1;
    for (int i = 0; i < 14; i++) void'(send_row(random_row(0, 10, '{$urandom_range(111)}), no_ratios));
    wait_cycles(400);
    if (sum_valid !== 1'b1) fail("no sum beat waiting under back-pressure");
    drain_words('{$urandom_range(111)});
    wait_tile(400, "a drain was held by forward rows that wait for a free sum set");
    sum_block = 0;
    wait_ports();
    tile_rsp_block = 1;
    for (int a = 0; a < 40; a++) tile_read(10'($urandom_range(255)));
    wait_cycles(400);
    if (tile_rsp_valid !== 1'b1) fail("no tile response waiting under back-pressure");
    tile_rsp_block = 0;
    wait_ports();

    // Reads whose responses the host does not take fill the tile port, and a back row sent
    // behind them waits until the host takes responses again.
    begin
      int word = $urandom_range(111);
      row_t held = random_row(1, 8, '{word});
      drain_words('{word});
      wait_ports();
      tile_rsp_block = 1;
      for (int i = 1; i < 64 && tile_queue.size() == 0; i++) begin
        int waited = 0;
        tile_read(10'h280 | 10'((word + i) % 128));
        while (tile_queue.size() && waited < 50) begin
          @(negedge clk);
          waited++;
        end
      end
      if (tile_queue.size() == 0) fail("the tile port took 63 reads with no response taken");
      random_ratios(ratios);
      void'(send_row(held, ratios));
      wait_cycles(200);
      reg_read(ROWS, data);
      if (data !== rows_expected - 1) fail($sformatf("ROWS %0d: a back row ran past tile reads that wait for their responses", data));
      tile_rsp_block = 0;
      wait_quiet();
      drain_words('{word});
      wait_ports();
    end

    // rows of 1 and 256 entries, every mask, with both ports stalling at random
    sum_stall_percent = 40;
    tile_rsp_stall_percent = 40;
    row_gap_percent = 20;
    ratio_gap_percent = 20;
    for (int i = 0; i < 12; i++) begin
      bit [15:0] mask = i % 4 == 0 ? 16'h0000 : i % 4 == 1 ? 16'hFFFF : 16'($urandom);
      random_ratios(ratios);
      void'(send_row(random_row(i % 2, i % 3 == 0 ? 256 : i % 3 == 1 ? 1 : 255, '{$urandom_range(127), $urandom_range(127)}, mask), ratios));
      if (i == 6) begin
        row_t dense = new();
        dense.back = 0;
        for (int e = 0; e < 256; e++) dense.add(e * 7, e);
        void'(send_row(dense, no_ratios));
      end
    end
    wait_quiet();
    drain_all();
    wait_ports();
    sum_stall_percent = 0;
    tile_rsp_stall_percent = 0;
    row_gap_percent = 0;
    ratio_gap_percent = 0;

    // accumulator saturation, on plain and aliased words
    foreach (saturated_words[w]) begin
      int word = saturated_words[w];
      for (int r = 0; r < 4; r++)
        tile_write(10'h200 | 10'(r << 7 | word), {4{32'hFFFF_FFFF - 32'($urandom_range(20000000))}});
      for (int g = 0; g < 16; g++) ratios[g] = 16'hFFFF - 16'($urandom_range(300));
      void'(send_row(random_row(1, 8, '{word}), ratios));
    end
    tile_write(10'h200 | 10'(31), {4{32'hFFFF_FFFF - 32'(255 * 16'hFFFF)}});
    for (int g = 0; g < 16; g++) ratios[g] = 16'hFFFF;
    void'(send_row(single_row(1, 31 * 16 + 1, 255, 16'hFFFE), ratios));
    wait_quiet();
    drain_words('{0, 2, 28, 29, 31});
    wait_ports();

    // diagonal, mid-plane and doubly aliased words, with geometric maps and then with odd ones
    words = '{0, 1, 2, 5, 28, 30, 33, 56, 59, 84, 90, 111};
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < 16; i++) begin
        random_ratios(ratios);
        void'(send_row(random_row(i % 4 != 0, 16, words, 16'($urandom) & 16'h0F0F), ratios));
      end
      wait_quiet();
      drain_words(words);
      wait_ports();
      reg_write(DIAG_MAP0, model.diag_map[31:0] ^ 32'h2000_0022);
      reg_write(MID_MAP0 + 8'h4, model.mid_map[63:32] | 32'h0000_0003);
      reg_write(MID_MAP0 + 8'hC, 32'h8000_0000);
      wait_applied();
      words = '{1, 5, 29, 32, 33, 127};
    end

    // one correction beat read twice in a row, and a beat written then read at once
    for (int i = 0; i < 4; i++) begin
      logic [9:0] addr = 10'h200 | 10'($urandom_range(511));
      tile_read(addr);
      tile_read(addr);
      tile_write(addr, {$urandom, $urandom, $urandom, $urandom});
      tile_read(addr);
      tile_read(addr);
      addr = 10'($urandom_range(255));
      tile_write(addr, {$urandom, $urandom, $urandom, $urandom});
      tile_read(addr);
    end
    tile_write(10'h100 | 10'($urandom_range(255)), {4{$urandom}});
    tile_read(10'h100 | 10'($urandom_range(255)));
    wait_ports();

    // an alias-map write with a row in flight applies from the next row on
    model.geometric_maps();
    write_maps();
    wait_applied();
    random_ratios(ratios);
    header = send_row(random_row(1, 256, '{29, 5, 61}), ratios);
    while (!row_accept_cycle.exists(header)) @(negedge clk);
    wait_cycles(20);
    reg_write(DIAG_MAP0, model.diag_map[31:0] | 32'h2000_0020);
    reg_read(STATUS, data);
    if (data[1] !== 1'b1) fail("STATUS.update_pending clear straight after a map write with a row in flight");
    wait_applied();
    random_ratios(ratios);
    void'(send_row(random_row(1, 20, '{29, 5, 61}), ratios));
    wait_quiet();
    drain_words('{29, 5, 61});
    wait_ports();

    // A map write and two tile writes wait for the same row boundary. A read-only write and
    // a STATUS read answer while the map write waits, and the rows sent once it is in force
    // see all three. Word 2 is diagonal and mid-plane, so its combine follows the map.
    begin
      row_t open_row = random_row(0, 60, '{7, 47, 67});
      header = send_row(open_row, no_ratios);
      while (row_serial < header + 3) @(negedge clk);
      row_hold = 1;
      wait_cycles(30);
      reg_write(MID_MAP0, model.mid_map[31:0] ^ 32'h0000_0004);
      tile_write(10'h001, {$urandom, $urandom, $urandom, $urandom});
      tile_write(10'h202, {$urandom, $urandom, $urandom, $urandom} & {4{32'h0FFF_FFFF}});
      wait_cycles(40);
      reg_write(ROWS, 32'hFFFF_FFFF);
      reg_read(STATUS, data);
      if (data[1] !== 1'b1) fail("STATUS.update_pending clear while a map write waits for an open row");
      row_hold = 0;
      wait_applied();
      random_ratios(ratios);
      void'(send_row(random_row(1, 12, '{2}), ratios));
      void'(send_row(random_row(0, 12, '{2}), no_ratios));
      wait_quiet();
      drain_words('{2});
      wait_ports();
      model.geometric_maps();
      write_maps();
      wait_applied();
    end

    // Reads and writes of a few beats in a random mix with random gaps, so that a read, its
    // clear and a later write of one beat meet at every spacing
    begin
      logic [9:0] beats[5] = '{10'h205, 10'h206, 10'h285, 10'h012, 10'h013};
      tile_gap_percent = 40;
      tile_rsp_stall_percent = 20;
      for (int i = 0; i < 300; i++) begin
        logic [9:0] addr = beats[$urandom_range(4)];
        if ($urandom_range(2) == 0) tile_write(addr, {$urandom, $urandom, $urandom, $urandom} & {4{32'h0FFF_FFFF}});
        else tile_read(addr);
      end
      wait_ports();
      tile_gap_percent = 0;
      tile_rsp_stall_percent = 0;
    end

    // AHB-Lite errors and ignored writes
    foreach (unmapped[i]) begin
      logic [7:0] addr = unmapped[i];
      reg_read(addr, data, 1);
      reg_write(addr, $urandom, 1);
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_run('{ahb_op(1, CTRL, 0, 3'(size)), ahb_op(0, DIAG_MAP0, 0, 3'(size)), ahb_op(0, STATUS, 0, 3'(size))}, results);
      foreach (results[i]) if (results[i].error !== 1'b1) fail($sformatf("transfer %0d of size %0d not answered with ERROR", i, size));
    end
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
    ahb_run('{'{sel: 0, write: 1, addr: CTRL, size: 3'b010, wdata: 0}, ahb_op(0, CTRL)}, results);
    if (results[1].rdata !== 32'h1) fail("a write without hsel changed CTRL");
    reg_check(ROWS);
    reg_check(ENTRIES);
    check_maps_and_control();
    reg_write(CTRL, 0);
    random_ratios(ratios);
    header = send_row(random_row(0, 4, '{7}), ratios);
    wait_cycles(60);
    if (sum_expected.size() != 4 || sum_valid !== 1'b0) fail("a row ran with CTRL.enable clear");
    reg_write(CTRL, 1);
    wait_quiet();
  endtask

  // REVIEW CASES

  task automatic test_review();
    logic [15:0] ratios_a [16];
    logic [15:0] ratios_b [16];
    logic [31:0] data;
    ahb_result_t results[$];
    ahb_op_t ops[$];
    int header;

    bring_up();

    // 1: back rows accepted before a drain; the host waits for ROWS
    for (int variant = 0; variant < 2; variant++) begin
      int word = 40 + variant;
      logic [9:0] addr = 10'h200 | 10'(word);
      row_t row_a = random_row(1, 150, '{word, 70, 71, 72});
      row_t row_b = random_row(1, 3, '{word});
      random_ratios(ratios_a);
      random_ratios(ratios_b);
      header = send_row(row_a, ratios_a);
      if (variant == 0) begin
        void'(send_row(row_b, ratios_b));
        wait_quiet();
        drain_words('{word, 70, 71, 72});
        wait_ports();
      end else begin
        // a drain sent without waiting may pass the accepted row b: both outcomes are legal
        logic [127:0] without_b;
        logic [127:0] with_b;
        bit known;
        header = send_row(row_b, ratios_b, 0);
        while (row_queue.size()) @(negedge clk);
        without_b = model.peek(addr);
        apply_row(row_b, ratios_b);
        with_b = model.peek(addr);
        void'(model.tile_read(addr, known));
        tile_queue.push_back('{write: 0, addr: addr, data: '0});
        tile_expected.push_back('{data: with_b, alternative: without_b, known: 1, has_alternative: 1});
        wait_quiet();
        if (last_tile_rsp === without_b)
          for (int lane = 0; lane < 4; lane++) with_b[32 * lane +: 32] -= without_b[32 * lane +: 32];
        else with_b = '0;
        model.tile_write(addr, with_b);
        drain_words('{word, 70, 71, 72});
        wait_ports();
      end
    end

    // 2: a row after eight back-to-back map writes waits for update_pending to clear
    // A single CTRL or map write with nothing outstanding, and a STATUS read in its data phase.
    for (int k = 0; k < 2; k++) begin
      logic [7:0] addr;
      addr = k == 0 ? CTRL : DIAG_MAP0;
      wait_applied();
      repeat (40) @(negedge hclk);
      ahb_run('{ahb_op(1, addr, register_value(addr)), ahb_op(0, STATUS)}, results);
      if (results[1].rdata[1] !== 1'b1)
        fail($sformatf("STATUS.update_pending clear in the transfer right after a write of %h", addr));
    end
    wait_applied();
    for (int k = 0; k < 4; k++) begin
      reg_write(DIAG_MAP0 + 8'(4 * k), 0);
      reg_write(MID_MAP0 + 8'(4 * k), 0);
    end
    wait_applied();
    model.geometric_maps();
    ops = {};
    for (int k = 0; k < 4; k++) begin
      ops.push_back(ahb_op(1, DIAG_MAP0 + 8'(4 * k), model.diag_map[32 * k +: 32]));
      ops.push_back(ahb_op(1, MID_MAP0 + 8'(4 * k), model.mid_map[32 * k +: 32]));
    end
    ops.push_back(ahb_op(0, STATUS));
    ahb_run(ops, results);
    foreach (results[i]) if (results[i].error !== 1'b0) fail($sformatf("map write %0d answered with ERROR", i));
    if (results[8].rdata[1] !== 1'b1) fail("STATUS.update_pending clear straight after eight map writes");
    wait_applied();
    random_ratios(ratios_a);
    void'(send_row(random_row(1, 40, '{0, 2, 9, 28, 30, 56}), ratios_a));
    wait_quiet();
    drain_words('{0, 2, 9, 28, 30, 56});
    wait_ports();

    // 3: AHB-Lite reset with a core read outstanding; the next accesses get their own data
    ahb_start('{ahb_op(0, ROWS)});
    repeat (2) @(posedge hclk);
    #0.1 ahb_hresetn = 0;
    repeat (3) @(posedge hclk);
    ahb_finish(results);
    #0.1 ahb_hresetn = 1;
    ahb_run('{ahb_op(1, MID_MAP0 + 8'h4, 32'h0000_F00F), ahb_op(0, DIAG_MAP0 + 8'hC)}, results);
    register_written(MID_MAP0 + 8'h4, 32'h0000_F00F);
    if (results[1].rdata !== model.diag_map[127:96])
      fail($sformatf("DIAG_MAP3 after an AHB-Lite reset: expected %h, seen %h", model.diag_map[127:96], results[1].rdata));
    check_maps_and_control();

    // a write whose handshake is still running at an AHB-Lite reset is applied once
    repeat (12) @(negedge hclk);
    ahb_start('{ahb_op(1, DIAG_MAP0 + 8'h4, 32'h0001_8001)});
    repeat (2) @(posedge hclk);
    #0.1 ahb_hresetn = 0;
    repeat (3) @(posedge hclk);
    ahb_finish(results);
    #0.1 ahb_hresetn = 1;
    if (results[0].aborted || results[0].error !== 1'b0) fail("a map write with no handshake outstanding did not complete at once");
    register_written(DIAG_MAP0 + 8'h4, 32'h0001_8001);
    wait_applied();
    check_maps_and_control();

    // A write still in its wait states at an AHB-Lite reset may land or not, depending on whether
    // its request had been raised. The readback is taken as the outcome and the rows below check it.
    for (int delay = 0; delay < 4; delay++) begin
      logic [31:0] value = 32'h0000_0300 | (32'h1 << (16 + 2 * delay));
      ahb_start('{ahb_op(0, ROWS), ahb_op(1, MID_MAP0 + 8'h8, value)});
      while (ahb_results.size() == 0) @(negedge hclk);
      repeat (delay) @(posedge hclk);
      #0.1 ahb_hresetn = 0;
      repeat (3) @(posedge hclk);
      ahb_finish(results);
      #0.1 ahb_hresetn = 1;
      if (!results[1].aborted) register_written(MID_MAP0 + 8'h8, value);
      wait_applied();
      reg_read(MID_MAP0 + 8'h8, data);
      if (data === value) register_written(MID_MAP0 + 8'h8, value);
      else if (data !== model.mid_map[95:64]) fail($sformatf("MID_MAP2 after a cut write: %h is neither the old nor the new value", data));
      check_maps_and_control();
    end
    random_ratios(ratios_a);
    void'(send_row(random_row(1, 40, '{32, 33, 47, 48, 72, 80, 82, 84, 86}), ratios_a));
    wait_quiet();
    drain_words('{32, 33, 47, 48, 72, 80, 82, 84, 86});
    wait_ports();

    // A short AHB-Lite reset can end while the acknowledge of the cut read is still on its way.
    // The read that follows at once must wait for it and return its own register.
    for (int length = 1; length <= 2; length++) begin
      for (int delay = 0; delay < 6; delay++) begin
        wait_applied();
        ahb_start('{ahb_op(0, CTRL)});
        while (ahb_next == 0) @(negedge hclk);
        repeat (delay + 1) @(posedge hclk);
        #0.1 ahb_hresetn = 0;
        repeat (length) @(posedge hclk);
        ahb_finish(results);
        #0.1 ahb_hresetn = 1;
        if (!results[0].aborted && (results[0].error !== 1'b0 || results[0].rdata !== register_value(CTRL)))
          fail($sformatf("CTRL read completed before a %0d-cycle AHB-Lite reset returned %h", length, results[0].rdata));
        ahb_run('{ahb_op(0, MID_MAP0)}, results);
        if (results[0].aborted || results[0].error !== 1'b0 || results[0].rdata !== register_value(MID_MAP0))
          fail($sformatf("MID_MAP0 read after a %0d-cycle AHB-Lite reset %0d edges into a CTRL read: response %b, data %h",
                         length, delay, results[0].error, results[0].rdata));
      end
    end
    check_maps_and_control();

    // An AHB-Lite reset while a map write waits for an open row keeps the write pending.
    // STATUS must still show it, a read behind it must wait and return its own register,
    // and the write is applied once when the row ends.
    begin
      row_t row = random_row(0, 60, '{6, 46, 66});
      logic [31:0] value = model.diag_map[95:64] ^ 32'h0000_0100;
      wait_quiet();
      header = send_row(row, no_ratios);
      while (row_serial < header + 3) @(negedge clk);
      row_hold = 1;
      wait_cycles(30);
      reg_write(DIAG_MAP0 + 8'h8, value);
      repeat (4) @(posedge hclk);
      #0.1 ahb_hresetn = 0;
      repeat (2) @(posedge hclk);
      #0.1 ahb_hresetn = 1;
      fork
        ahb_run('{ahb_op(0, STATUS), ahb_op(0, CTRL)}, results);
        begin
          wait_cycles(60);
          row_hold = 0;
        end
      join
      if (results[0].rdata !== 32'h2)
        fail($sformatf("STATUS %h after an AHB-Lite reset with a map write pending, expected update_pending", results[0].rdata));
      if (results[1].error !== 1'b0 || results[1].rdata !== register_value(CTRL))
        fail($sformatf("CTRL read behind a pending map write after an AHB-Lite reset: response %b, data %h",
                       results[1].error, results[1].rdata));
      wait_applied();
      check_maps_and_control();
      wait_quiet();
    end

    // 4: rst_n alone clears the maps, enable and counters
    model.geometric_maps();
    write_maps();
    wait_applied();
    core_reset(20);
    wait_core_running();
    check_maps_and_control();
    reg_check(ROWS);
    reg_check(ENTRIES);
    check_zero(STALLS);
    reg_write(CTRL, 1);
    wait_applied();
    for (int pass = 0; pass < 2; pass++) begin
      random_ratios(ratios_a);
      void'(send_row(random_row(1, 30, '{0, 2, 28, 30}), ratios_a));
      wait_quiet();
      drain_words('{0, 2, 28, 30});
      wait_ports();
      model.geometric_maps();
      write_maps();
      wait_applied();
    end
  endtask

  // RANDOM TRAFFIC

  task automatic test_random();
    int seed = 1;
    logic [15:0] ratios [16];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bring_up();
    for (int epoch = 0; epoch < 6; epoch++) begin
      int words[$];
      repeat ($urandom_range(1, 6)) words.push_back($urandom_range(127));
      row_gap_percent = $urandom_range(0, 30);
      ratio_gap_percent = $urandom_range(0, 30);
      sum_stall_percent = $urandom_range(0, 50);
      tile_rsp_stall_percent = $urandom_range(0, 50);
      for (int i = 0; i < 30; i++) begin
        random_ratios(ratios);
        void'(send_row(random_row($urandom_range(1), $urandom_range(1, 3) * ($urandom_range(3) == 0 ? 20 : 1), words,
                                   $urandom_range(3) == 0 ? 16'($urandom) : 16'h0), ratios));
      end
      wait_quiet();
      drain_words(words);
      for (int a = 0; a < 8; a++) tile_write(10'($urandom_range(255)), {$urandom, $urandom, $urandom, $urandom});
      if (epoch % 2 == 1) begin
        reg_write(DIAG_MAP0 + 8'(4 * $urandom_range(3)), $urandom);
        reg_write(MID_MAP0 + 8'(4 * $urandom_range(3)), $urandom);
        wait_applied();
      end
      wait_ports();
    end
    check_maps_and_control();
  endtask

  // RUN

  initial begin
    int geometry_errors;
    geometry_errors = check_geometry();
    if (geometry_errors != 0) fail($sformatf("model geometry: %0d disagreements", geometry_errors));
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "hazards": test_hazards();
      "limits": test_limits();
      "review": test_review();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_ports();
    if (model.unknown_reads != 0) fail($sformatf("the bench read %0d unknown image slots", model.unknown_reads));
    finish_run();
  end

endmodule
