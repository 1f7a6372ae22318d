`timescale 1ns/1ps

module saturation_bench;
  import projector_model_pkg::row_t;
  import projector_model_pkg::encode_row;

  localparam real CLK_PERIOD = 0.952;
  localparam real HCLK_PERIOD = 2.857;
  localparam int WATCHDOG_NS = 100000;
  localparam int WORD = 44;                 // correction word held at 2^32 - 1
  localparam logic [15:0] RATIO = 16'd1000;
  localparam int OFFSETS = 40;              // clk offsets of the row swept past one CLIPS read

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] ROWS = 8'h08;
  localparam logic [7:0] CLIPS = 8'h14;

  localparam logic [31:0] TOP = 32'hFFFF_FFFF;
  localparam logic [31:0] HALF = 32'h7FFF_FFFF;

  // CLOCKS

  logic clk = 1'b0;
  logic hclk = 1'b0;
  int cycle = 0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN

  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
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
    .ratio_data     (ratio_data),
    .ratio_valid    (ratio_valid),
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

  // COUNT DEPOSIT
  // The only access that does not go through the ports. The top of each
  // design form makes it when deposit_requests moves, and the bench asks for
  // it only while no clipped write is in flight.

  logic [31:0] deposit_value = '0;
  int deposit_requests = 0;
  int deposits_done = 0;

  task automatic deposit(logic [31:0] value);
    @(negedge clk);
    deposit_value = value;
    deposit_requests++;
    wait (deposits_done == deposit_requests);
  endtask

  // FAILURES

  int errors = 0;
  string run_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("SATURATION FAIL: %s", message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("SATURATION PASS");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", errors);
      $error("saturation bench failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail($sformatf("watchdog expired at cycle %0d in run %s", cycle, run_name));
    finish_run();
  end

  // ROW, RATIO AND TILE PORTS
  // Drivers act on the falling edge of clk. No forward row is sent and no
  // tile read is made, so the sum and response ports must stay quiet.

  logic [63:0] row_beats[$];
  logic [63:0] ratio_beats[$];

  typedef struct packed {
    logic [9:0] addr;
    logic [127:0] data;
  } tile_write_t;

  tile_write_t tile_writes[$];

  always @(negedge clk) begin : row_driver
    row_valid = rst_n && row_beats.size() > 0;
    row_data = row_valid ? row_beats[0] : 64'h0;
    if (row_valid && row_ready === 1'b1) void'(row_beats.pop_front());
  end

  always @(negedge clk) begin : ratio_driver
    ratio_valid = rst_n && ratio_beats.size() > 0;
    ratio_data = ratio_valid ? ratio_beats[0] : 64'h0;
    if (ratio_valid && ratio_ready === 1'b1) void'(ratio_beats.pop_front());
  end

  always @(negedge clk) begin : tile_driver
    tile_req_valid = rst_n && tile_writes.size() > 0;
    tile_req_write = tile_req_valid;
    tile_req_addr = tile_req_valid ? tile_writes[0].addr : 10'h0;
    tile_req_wdata = tile_req_valid ? tile_writes[0].data : 128'h0;
    if (tile_req_valid && tile_req_ready === 1'b1) void'(tile_writes.pop_front());
  end

  always @(negedge clk) begin : quiet_ports
    sum_ready = rst_n;
    tile_rsp_ready = rst_n;
    if (rst_n && (sum_valid !== 1'b0 || tile_rsp_valid !== 1'b0))
      fail($sformatf("sum_valid %b, tile_rsp_valid %b with nothing outstanding", sum_valid, tile_rsp_valid));
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ports();
    while (row_beats.size() > 0 || ratio_beats.size() > 0 || tile_writes.size() > 0) @(negedge clk);
  endtask

  // AHB-LITE
  // One transfer at a time, address phase on the falling edge of hclk.

  task automatic ahb_transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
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
    logic error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("write of register %h: response %b", address, error));
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("read of register %h: response %b", address, error));
  endtask

  task automatic wait_status_clear(int bit_index);
    logic [31:0] status;
    for (int tries = 0; tries < 100; tries++) begin
      register_read(STATUS, status);
      if (status[bit_index] === 1'b0) return;
    end
    fail($sformatf("STATUS bit %0d never cleared", bit_index));
  endtask

  // HOST STEPS

  int rows_sent = 0;

  task automatic enable();
    register_write(CTRL, 32'h1);
    wait_status_clear(1);
  endtask

  // every slot of the word at 2^32 - 1, so that each entry on it clips
  task automatic fill_word();
    for (int pair = 0; pair < 4; pair++) tile_writes.push_back('{addr: 10'h200 | 10'(pair << 7 | WORD), data: '1});
    wait_ports();
  endtask

  // a back row of clipped writes, one per entry
  function automatic void send_row(int count);
    row_t row = new();
    logic [63:0] beats[$];
    row.back = 1;
    row.mask = 16'h0;
    for (int i = 0; i < count; i++) row.add(WORD * 16 + (5 * i + 3) % 16, 1 + (37 * i) % 255);
    encode_row(row, beats);
    foreach (beats[i]) row_beats.push_back(beats[i]);
    repeat (4) ratio_beats.push_back({4{RATIO}});
    rows_sent++;
  endfunction

  // The host rule: back rows answer on no port, so ROWS is polled. The last
  // clipped write of a row is made in the cycle that counts the row.
  task automatic settle();
    logic [31:0] rows;
    wait_ports();
    for (int tries = 0; tries < 200; tries++) begin
      register_read(ROWS, rows);
      if (rows === 32'(rows_sent)) return;
    end
    fail($sformatf("ROWS never reached %0d (seen %h) in run %s", rows_sent, rows, run_name));
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    rows_sent = 0;
    wait_status_clear(0);
  endtask

  task automatic power_up();
    repeat (6) @(negedge hclk);
    ahb_hresetn = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_status_clear(0);
    enable();
    fill_word();
  endtask

  // COUNT CHECKS

  function automatic logic [31:0] saturated_add(logic [31:0] count, int writes);
    logic [32:0] total = {1'b0, count} + 33'(writes);
    return total > {1'b0, TOP} ? TOP : total[31:0];
  endfunction

  task automatic set_count(logic [31:0] value, bit report = 1);
    logic [31:0] seen;
    settle();
    deposit(value);
    register_read(CLIPS, seen);
    if (report) $display("SATURATION %s: deposit 0x%08h, CLIPS reads 0x%08h", run_name, value, seen);
    if (seen !== value) fail($sformatf("%s: CLIPS reads 0x%08h after a deposit of 0x%08h", run_name, seen, value));
  endtask

  // clipped writes from a known count, judged once the rows have counted
  task automatic clipped_writes(ref logic [31:0] expected, input int count, input bit one_row);
    logic [31:0] from = expected;
    logic [31:0] seen;
    string step;
    if (one_row) send_row(count);
    else repeat (count) send_row(1);
    settle();
    expected = saturated_add(expected, count);
    register_read(CLIPS, seen);
    step = $sformatf("clips 0x%08h -> 0x%08h after %0d clipped write%s%s", from, seen, count,
                     count == 1 ? "" : "s", one_row && count > 1 ? " back to back" : "");
    $display("SATURATION %s", step);
    if (seen !== expected) fail($sformatf("%s, expected 0x%08h", step, expected));
  endtask

  // Reads back to back while one long row clips in every cycle. Each read
  // must lie between the count before the row and its saturated end, and
  // never below the read before it.
  task automatic read_during_stream(logic [31:0] start, int count);
    logic [31:0] previous = start;
    logic [31:0] last = saturated_add(start, count);
    logic [31:0] seen;
    int midway = 0;
    int reads = 0;
    int beats;
    set_count(start);
    send_row(count);
    beats = row_beats.size();
    while (row_beats.size() == beats) @(negedge clk);
    repeat (12) begin
      register_read(CLIPS, seen);
      reads++;
      if ($isunknown(seen) || seen < previous || seen > last)
        fail($sformatf("stream from 0x%08h: read %0d is 0x%08h after 0x%08h", start, reads, seen, previous));
      else begin
        if (seen > start && seen < last) midway++;
        previous = seen;
      end
    end
    settle();
    register_read(CLIPS, seen);
    $display("SATURATION clips 0x%08h -> 0x%08h after %0d clipped writes back to back, %0d of %0d reads inside the stream",
             start, seen, count, midway, reads);
    if (seen !== last)
      fail($sformatf("clips 0x%08h -> 0x%08h after %0d clipped writes, expected 0x%08h", start, seen, count, last));
    if (midway == 0) fail($sformatf("stream from 0x%08h: no read fell inside the stream", start));
  endtask

  // RUNS

  // From a few writes below 2^32 - 1 the count rises by one a write, stops
  // at 2^32 - 1, and a core reset clears it.
  task automatic run_top();
    logic [31:0] expected;
    logic [31:0] seen;
    run_name = "top";

    expected = TOP - 3;
    set_count(expected);
    for (int i = 0; i < 6; i++) clipped_writes(expected, 1, 0);

    expected = TOP - 2;
    set_count(expected);
    clipped_writes(expected, 8, 1);
    clipped_writes(expected, 8, 1);

    read_during_stream(TOP - 100, 200);

    core_reset();
    register_read(CLIPS, seen);
    $display("SATURATION clips 0x%08h -> 0x%08h at a core reset", TOP, seen);
    if (seen !== 32'h0) fail($sformatf("clips 0x%08h -> 0x%08h at a core reset, expected 0", TOP, seen));
    enable();
    fill_word();
    expected = 32'h0;
    clipped_writes(expected, 2, 0);
  endtask

  // From a few writes below 2^31 - 1 the count passes it.
  task automatic run_half();
    logic [31:0] expected;
    run_name = "half";

    expected = HALF - 2;
    set_count(expected);
    for (int i = 0; i < 4; i++) clipped_writes(expected, 1, 0);
    clipped_writes(expected, 8, 1);
  endtask

  // A read answered in the cycle of a clipped write holds every write made
  // before that cycle and none made in it. The ports do not show that cycle,
  // so a one-entry row is moved past a CLIPS read at a fixed hclk edge, one
  // clk cycle at a time, from the same count each time. Each read must hold
  // the count before or after the write, and a later row can only move the
  // outcome to the count before. From 2^32 - 2 both outcomes must be seen,
  // so the sweep passes the cycle in which the core answers. From 2^32 - 1
  // both outcomes are 2^32 - 1.
  task automatic run_meet(logic [31:0] start);
    logic [31:0] after = saturated_add(start, 1);
    logic [31:0] seen;
    logic [31:0] settled;
    int after_last = -1;
    int before_first = -1;
    int errors_before = errors;
    run_name = $sformatf("meet 0x%08h", start);

    for (int offset = 0; offset < OFFSETS; offset++) begin
      set_count(start, offset == 0);
      @(negedge hclk);
      fork
        begin
          wait_cycles(offset);
          send_row(1);
        end
        begin
          repeat (8) @(negedge hclk);
          register_read(CLIPS, seen);
        end
      join
      settle();
      register_read(CLIPS, settled);
      if (settled !== after)
        fail($sformatf("clips 0x%08h -> 0x%08h after 1 clipped write, expected 0x%08h", start, settled, after));
      if (seen !== start && seen !== after)
        fail($sformatf("read at row offset %0d from 0x%08h: 0x%08h, expected 0x%08h%s", offset, start, seen, start,
                       start === after ? "" : $sformatf(" or 0x%08h", after)));
      else if (seen === start && start !== after) begin
        if (before_first < 0) before_first = offset;
      end else begin
        after_last = offset;
        if (before_first >= 0 && start !== after)
          fail($sformatf("read at row offset %0d from 0x%08h holds the write that offset %0d did not",
                         offset, start, before_first));
      end
    end

    if (errors > errors_before)
      return;
    else if (start === after)
      $display("SATURATION %s: %0d reads met the row at offsets 0 to %0d", run_name, OFFSETS, OFFSETS - 1);
    else if (after_last < 0 || before_first < 0)
      fail($sformatf("%s: the read never met the clipped write (after up to %0d, before from %0d)",
                     run_name, after_last, before_first));
    else
      $display("SATURATION %s: the read holds the write up to row offset %0d and not from %0d", run_name,
               after_last, before_first);
  endtask

  // From 2^32 - 1 with any one bit clear, a clipped write must still count.
  // The runs above reach 2^32 - 1 only through its low bits, so this is the
  // one that sees a full detect missing a bit.
  task automatic run_bits();
    logic [31:0] start;
    logic [31:0] seen;
    int errors_before = errors;
    run_name = "bits";

    for (int index = 0; index < 32; index++) begin
      start = TOP ^ (32'd1 << index);
      set_count(start, 0);
      send_row(1);
      settle();
      register_read(CLIPS, seen);
      if (seen !== start + 32'd1)
        fail($sformatf("bits: bit %0d clear, clips 0x%08h -> 0x%08h after 1 clipped write, expected 0x%08h",
                       index, start, seen, start + 32'd1));
    end

    if (errors == errors_before)
      $display("SATURATION bits: clips rose by 1 from 2^32 - 1 with each of bits 0 to 31 clear");
  endtask

  // TEST
  // +run=top, +run=half, +run=meet or +run=bits selects one run, and all four
  // run by default.

  string selected = "all";

  initial begin
    void'($value$plusargs("run=%s", selected));
    if (!(selected inside {"all", "top", "half", "meet", "bits"})) begin
      fail($sformatf("unknown run %s", selected));
      finish_run();
    end

    power_up();
    if (selected inside {"all", "top"}) run_top();
    if (selected inside {"all", "half"}) run_half();
    if (selected inside {"all", "meet"}) begin
      run_meet(TOP - 1);
      run_meet(TOP);
    end
    if (selected inside {"all", "bits"}) run_bits();
    finish_run();
  end

endmodule

module saturation_tb;
  saturation_bench bench ();

  always @(bench.deposit_requests) begin
    bench.dut.u_pass_control.clips = bench.deposit_value;
    bench.deposits_done = bench.deposit_requests;
  end
endmodule

// The 32 count flops are loaded through their D pins at one clk edge, which
// needs no knowledge of the cell model.
`define SATURATION_COUNT_D { \
  bench.dut.\u_pass_control.clips[31]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[30]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[29]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[28]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[27]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[26]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[25]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[24]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[23]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[22]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[21]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[20]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[19]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[18]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[17]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[16]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[15]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[14]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[13]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[12]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[11]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[10]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[9]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[8]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[7]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[6]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[5]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[4]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[3]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[2]$_DFF_P_ .D, \
  bench.dut.\u_pass_control.clips[1]$_DFF_P_ .D, bench.dut.\u_pass_control.clips[0]$_DFF_P_ .D }

module saturation_netlist_tb;
  saturation_bench bench ();

  always @(bench.deposit_requests) begin
    force `SATURATION_COUNT_D = bench.deposit_value;
    @(negedge bench.clk);
    release `SATURATION_COUNT_D;
    bench.deposits_done = bench.deposit_requests;
  end
endmodule

`undef SATURATION_COUNT_D
