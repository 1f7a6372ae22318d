`timescale 1ns/1ps

module short_rows_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real HCLK_PERIOD = 2.857;
  localparam int WATCHDOG_NS = 40000;
  localparam int LONG_ROW = 32;         // closes every sequence, past the drain of the short rows
  localparam int LEAD_ROW = 16;         // fills the row read-ahead before the short rows

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ROWS = 8'h08;
  localparam logic [7:0] ENTRIES = 8'h0C;
  localparam logic [7:0] STALLS = 8'h10;

  // CLOCKS

  logic clk = 1'b0;
  logic hclk = 1'b0;
  int cycle = 0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.41;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN

  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic [63:0] row_data = '0;
  logic row_valid = 1'b0;
  wire row_ready;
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
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [15:0] scan_out;

  projector dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .row_data       (row_data),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .ratio_data     (64'h0),
    .ratio_valid    (1'b0),
    .ratio_ready    (ratio_ready),
    .sum_data       (sum_data),
    .sum_valid      (sum_valid),
    .sum_ready      (sum_ready),
    .tile_req_valid (tile_req_valid),
    .tile_req_ready (tile_req_ready),
    .tile_req_write (tile_req_write),
    .tile_req_addr  (tile_req_addr),
    .tile_req_wdata (tile_req_wdata),
    .tile_rsp_valid (tile_rsp_valid),
    .tile_rsp_ready (tile_rsp_ready),
    .tile_rsp_rdata (tile_rsp_rdata),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // FAILURES

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("SHORT ROWS FAIL: %s", message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("SHORT ROWS PASS");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", errors);
      $error("short-row bench failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail($sformatf("watchdog expired at cycle %0d", cycle));
    finish_run();
  end

  // IMAGE
  // Every slot gets its own value, so that a sum taken from the wrong slot,
  // replica or row shows.

  function automatic logic [15:0] image_value(int word, int bank, int lane);
    return 16'((((word * 4 + bank) * 4 + lane) * 40503 + 4097) & 16'hFFFF);
  endfunction

  function automatic logic [127:0] image_beat(int bank, int pair);
    logic [127:0] beat;
    for (int half = 0; half < 2; half++)
      for (int lane = 0; lane < 4; lane++)
        beat[64 * half + 16 * lane +: 16] = image_value(2 * pair + half, bank, lane);
    return beat;
  endfunction

  // ROW PORT
  // Drivers and monitors act on the falling edge, and a handshake seen there
  // is taken at the next rising edge, cycle + 1.

  logic [63:0] row_beats[$];
  int row_beats_taken = 0;
  int row_taken_cycle[int];

  always @(negedge clk) begin : row_driver
    row_valid = rst_n && row_beats.size() > 0;
    row_data = row_valid ? row_beats[0] : 64'h0;
    if (row_valid && row_ready === 1'b1) begin
      row_taken_cycle[row_beats_taken] = cycle + 1;
      row_beats_taken++;
      void'(row_beats.pop_front());
    end
  end

  // SUM PORT

  logic [127:0] sums_expected[$];
  int sum_beats_taken = 0;
  int sum_taken_cycle[int];

  always @(negedge clk) begin : sum_monitor
    sum_ready = rst_n;
    if (rst_n && sum_valid === 1'b1) begin
      if (sums_expected.size() == 0) fail($sformatf("sum beat %h with none expected", sum_data));
      else if (sum_data !== sums_expected[0])
        fail($sformatf("sum beat %0d: expected %h, seen %h", sum_beats_taken, sums_expected[0], sum_data));
      if (sums_expected.size() > 0) void'(sums_expected.pop_front());
      sum_taken_cycle[sum_beats_taken] = cycle + 1;
      sum_beats_taken++;
    end else if (rst_n && sum_valid !== 1'b0) begin
      fail("sum_valid unknown");
    end
  end

  // TILE PORT

  typedef struct packed {
    logic write;
    logic [9:0] addr;
    logic [127:0] data;
  } tile_request_t;

  tile_request_t tile_requests[$];
  logic [127:0] tile_expected[$];

  always @(negedge clk) begin : tile_driver
    tile_req_valid = rst_n && tile_requests.size() > 0;
    tile_req_write = tile_req_valid ? tile_requests[0].write : 1'b0;
    tile_req_addr = tile_req_valid ? tile_requests[0].addr : 10'h0;
    tile_req_wdata = tile_req_valid ? tile_requests[0].data : 128'h0;
    if (tile_req_valid && tile_req_ready === 1'b1) void'(tile_requests.pop_front());

    tile_rsp_ready = rst_n;
    if (rst_n && tile_rsp_valid === 1'b1) begin
      if (tile_expected.size() == 0) fail($sformatf("tile response %h with no read outstanding", tile_rsp_rdata));
      else begin
        if (tile_rsp_rdata !== tile_expected[0])
          fail($sformatf("tile read: expected %h, seen %h", tile_expected[0], tile_rsp_rdata));
        void'(tile_expected.pop_front());
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ports();
    while (row_beats.size() > 0 || sums_expected.size() > 0 || tile_requests.size() > 0 || tile_expected.size() > 0)
      @(negedge clk);
  endtask

  // AHB-LITE
  // One transfer at a time, address phase on the falling edge of hclk. The
  // bench is the only master, so hready is the slave's own hreadyout.

  task automatic ahb_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of register %h answered ERROR", address));
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("read of register %h answered ERROR", address));
  endtask

  task automatic wait_status_clear(int bit_index);
    logic [31:0] status;
    for (int tries = 0; tries < 100; tries++) begin
      register_read(STATUS, status);
      if (status[bit_index] === 1'b0) return;
    end
    fail($sformatf("STATUS bit %0d never cleared", bit_index));
  endtask

  task automatic register_check(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) fail($sformatf("register %h: expected %0d, seen %0d", address, expected, data));
  endtask

  // ROWS
  // Forward rows of short codes only. The first entry lies in words 0 to 3
  // and each later entry moves by -20 to +20 slots, so every delta fits a
  // short code.

  int rows_sent = 0;
  int entries_sent = 0;

  task automatic send_row(int count);
    int index = (7 * rows_sent + 3) % 64;
    int previous = 0;
    logic [31:0] sums[16];
    logic [15:0] units[$];

    foreach (sums[g]) sums[g] = 0;
    for (int i = 0; i < count; i++) begin
      int delta;
      int weight = (31 * rows_sent + 17 * i + 5) % 256;
      if (i > 0) index = (index + (13 * i + 5 * rows_sent) % 41 - 20 + 2048) % 2048;
      delta = index - previous;
      if (delta > 1024) delta -= 2048;
      if (delta < -1024) delta += 2048;
      units.push_back({1'b0, 7'(delta), 8'(weight)});
      previous = index;

      for (int g = 0; g < 16; g++) begin
        int word = index / 16;
        int rotation = (index / 4) % 4;
        int reflection = (index / 2) % 2;
        int mirror = index % 2;
        int replica_rotation = g / 4;
        int replica_reflection = (g / 2) % 2;
        int replica_mirror = g % 2;
        int bank = replica_reflection != 0 ? (replica_rotation - rotation + 4) % 4 : (replica_rotation + rotation) % 4;
        int lane = 2 * (reflection ^ replica_reflection) + (mirror ^ replica_mirror);
        sums[g] += 32'(image_value(word, bank, lane)) * 32'(weight);
      end
    end

    row_beats.push_back({32'h0, 16'h0, 7'h0, 1'b0, 8'(count)});
    while (units.size() % 4 != 0) units.push_back(16'h0);
    for (int k = 0; k < units.size(); k += 4)
      row_beats.push_back({units[k + 3], units[k + 2], units[k + 1], units[k]});
    for (int k = 0; k < 4; k++)
      sums_expected.push_back({sums[4 * k + 3], sums[4 * k + 2], sums[4 * k + 1], sums[4 * k]});

    rows_sent++;
    entries_sent += count;
  endtask

  // ISSUE WINDOW
  // Issue is not seen at the ports. A sequence is timed from its first
  // header's handshake to the first sum beat of its last row, less the same
  // span of a one-entry row at an idle engine. The first row starts idle, as
  // that row does, and the last row is long enough that the drain of the
  // rows before it has ended when it closes.

  int latency;

  task automatic calibrate();
    int header;
    int first_sum;
    wait_ports();
    wait_cycles(40);
    header = row_beats_taken;
    first_sum = sum_beats_taken;
    send_row(1);
    wait_ports();
    latency = sum_taken_cycle[first_sum] - row_taken_cycle[header];
    $display("one-entry row: header to first sum beat %0d cycles", latency);
  endtask

  task automatic run_sequence(int counts[$]);
    int header;
    int last_sum;
    int entries = 0;
    int window;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    string name = "";

    foreach (counts[i]) name = {name, i == 0 ? "" : ",", $sformatf("%0d", counts[i])};
    wait_ports();
    wait_cycles(40);
    register_read(STALLS, stalls_before);

    header = row_beats_taken;
    foreach (counts[i]) begin
      last_sum = sum_beats_taken + sums_expected.size();
      send_row(counts[i]);
      entries += counts[i];
    end
    wait_ports();
    register_read(STALLS, stalls_after);

    window = sum_taken_cycle[last_sum] - row_taken_cycle[header] - latency + 1;
    $display("rows %s: %0d entries, issue window %0d cycles, %0d stall cycles", name, entries, window,
             stalls_after - stalls_before);
    if (window > entries)
      fail($sformatf("rows %s: %0d entries over %0d cycles", name, entries, window));
    else if (window < entries)
      fail($sformatf("rows %s: %0d entries over %0d cycles, more than one a cycle, so the timing is wrong",
                     name, entries, window));
    if (stalls_after !== stalls_before)
      fail($sformatf("rows %s: STALLS rose by %0d", name, stalls_after - stalls_before));
  endtask

  // SEQUENCES
  // With S sets a row issues without waiting when every m >= S-1 consecutive
  // rows ahead of it hold at least 11 + 4(m-S+1) entries, which is 11 in five
  // rows, 15 in six and 19 in seven for six sets. The first two runs lose
  // cycles with five sets. The next four meet the rule for six with no entry
  // to spare, so that one entry fewer loses a cycle. Rows of 5, 5, 4, 1 and 4
  // need only five sets. A run given as +rows=16,2,2,2,2,2,32 replaces the list.

  int sequences[$][$];

  task automatic choose_sequences();
    string list;
    int counts[$];
    int value = 0;

    sequences.push_back('{LEAD_ROW, 2, 2, 2, 2, 6, LONG_ROW});
    sequences.push_back('{LEAD_ROW, 1, 1, 1, 5, 5, LONG_ROW});
    sequences.push_back('{LEAD_ROW, 1, 1, 1, 1, 7, LONG_ROW});
    sequences.push_back('{LEAD_ROW, 1, 1, 1, 4, 4, LONG_ROW});
    sequences.push_back('{LEAD_ROW, 3, 2, 2, 2, 2, 4, LONG_ROW});
    sequences.push_back('{LEAD_ROW, 4, 4, 1, 1, 1, 4, 4, LONG_ROW});
    sequences.push_back('{LEAD_ROW, 5, 5, 4, 1, 4, LONG_ROW});
    if (!$value$plusargs("rows=%s", list)) return;

    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        counts.push_back(value);
        value = 0;
      end else begin
        value = 10 * value + int'(list[i]) - int'("0");
      end
    end
    counts.push_back(value);
    sequences = '{counts};
  endtask

  // TEST

  initial begin
    // resets from power-up, AHB-Lite released first
    repeat (6) @(negedge hclk);
    ahb_hresetn = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_status_clear(0);

    // image, read back so that every write is known to be served
    for (int bank = 0; bank < 4; bank++)
      for (int pair = 0; pair < 64; pair++)
        tile_requests.push_back('{write: 1'b1, addr: 10'(64 * bank + pair), data: image_beat(bank, pair)});
    for (int bank = 0; bank < 4; bank++) begin
      tile_requests.push_back('{write: 1'b0, addr: 10'(64 * bank + 63), data: 128'h0});
      tile_expected.push_back(image_beat(bank, 63));
    end
    wait_ports();

    // enable
    register_write(CTRL, 32'h1);
    wait_status_clear(1);
    register_check(CTRL, 32'h1);

    choose_sequences();
    calibrate();
    foreach (sequences[s]) run_sequence(sequences[s]);

    register_check(ROWS, rows_sent);
    register_check(ENTRIES, entries_sent);
    finish_run();
  end

endmodule
