`timescale 1ns/100fs

module core_reset_tb #(
  parameter bit CLOCKED_ASSERTION = 1'b1    // hclk copy of the core reset asserts at an hclk edge
);

  localparam real CLK_PERIOD = 0.952;
  localparam real HCLK_PERIOD = 2.857;
  localparam int HCLK_PS = 2857;
  localparam int STEPS = 24;                // rst_n offsets in one hclk period
  localparam int RESET_HCLKS = 6;
  localparam int APPLY_DELAY = 12;          // clk cycles from cfg_write_pending to cfg_apply
  localparam int CUT_CLK_EDGES = 10;
  localparam int STATUS_STREAM = 20;
  localparam int TRANSFER_LIMIT = 400;      // hclk cycles
  localparam int WATCHDOG_NS = 1000000;

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] CORE_TAKEN = 2'd1;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] CLIPS = 8'h14;
  localparam logic [7:0] DIAG_MAP0 = 8'h20;
  localparam logic [7:0] DIAG_MAP1 = 8'h24;
  localparam logic [7:0] DIAG_MAP2 = 8'h28;
  localparam logic [7:0] MID_MAP2 = 8'h38;

  // CLOCKS
  // hclk is high for 1428 ps and low for 1429 ps, so every clock edge falls on
  // a whole picosecond. rst_n only moves on half picoseconds and never meets
  // an edge of either clock.

  logic clk = 1'b0;
  logic hclk = 1'b0;
  int hclk_count = 0;                       // rising hclk edges so far

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #0.371;
    forever begin
      hclk_count++;
      hclk = 1'b1;
      #1.428;
      hclk = 1'b0;
      #1.429;
    end
  end

  function automatic real offset_ns(int cycles, int step);
    return real'(cycles * HCLK_PS + step * HCLK_PS / STEPS) / 1000.0 + 0.0005;
  endfunction

  // DESIGN

  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire core_rst_n;
  wire core_rst_h_n;
  wire cfg_enable;
  wire [127:0] diag_map;
  wire [127:0] mid_map;
  wire cfg_write_pending;
  logic cfg_apply = 1'b0;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // Release 3.0's reset_sync has no parameter, so its top takes the second branch.
  generate
    if (CLOCKED_ASSERTION) begin : g_clocked
      reset_sync #(
        .CLOCKED_ASSERTION (1)
      ) u_hclk_core_reset (
        .clk       (hclk),
        .rst_n     (rst_n),
        .scan_mode (1'b0),
        .rst_n_out (core_rst_h_n)
      );
    end else begin : g_asynchronous
      reset_sync u_hclk_core_reset (
        .clk       (hclk),
        .rst_n     (rst_n),
        .scan_mode (1'b0),
        .rst_n_out (core_rst_h_n)
      );
    end
  endgenerate

  ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (3'b010),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_rst_h_n      (core_rst_h_n),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .cfg_enable        (cfg_enable),
    .diag_map          (diag_map),
    .mid_map           (mid_map),
    .cfg_write_pending (cfg_write_pending),
    .cfg_apply         (cfg_apply),
    .count_rows        (32'h0000_0101),
    .count_entries     (32'h0000_0202),
    .count_stalls      (32'h0000_0303),
    .count_clips       (32'h0000_0404)
  );

  // CORE
  // A pending write is applied APPLY_DELAY cycles after it reaches the core,
  // as at the end of a row.

  int apply_wait = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      apply_wait <= 0;
      cfg_apply <= 1'b0;
    end else if (cfg_apply || !cfg_write_pending) begin
      apply_wait <= 0;
      cfg_apply <= 1'b0;
    end else begin
      apply_wait <= apply_wait + 1;
      cfg_apply <= apply_wait == APPLY_DELAY - 1;
    end
  end

  // FAILURES

  string case_names[$] = '{"a", "b", "c", "d", "e"};
  int case_errors[string];
  string case_first[string];
  string case_summary[string];
  string first_failure = "";
  string current_case = "";
  string run_name = "power-up";

  function automatic void fail(string name, string message);
    if (!case_errors.exists(name)) case_errors[name] = 0;
    case_errors[name]++;
    if (case_errors[name] == 1) case_first[name] = message;
    if (first_failure == "") first_failure = $sformatf("%s: %s", name, message);
    if (case_errors[name] <= 5) $display("  %s at %0t: %s", name, $realtime, message);
  endfunction

  function automatic int errors_of(string name);
    return case_errors.exists(name) ? case_errors[name] : 0;
  endfunction

  task automatic finish_bench();
    foreach (case_names[i]) begin
      string name = case_names[i];
      if (errors_of(name) > 0)
        $display("RESET %s: FAIL, %0d failures, first: %s", name, errors_of(name), case_first[name]);
      else if (!case_summary.exists(name)) begin
        fail(name, "not run to its end");
        $display("RESET %s: FAIL, not run to its end", name);
      end else
        $display("RESET %s: pass, %s", name, case_summary[name]);
    end
    if (first_failure == "") begin
      $display("RESET PASS");
      $display("BENCH PASS");
    end else begin
      $display("RESET FAIL: %s", first_failure);
      $display("BENCH FAIL");
      $error("core reset bench failed");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1.0);
    fail(current_case == "" ? "a" : current_case, $sformatf("watchdog expired in %s", run_name));
    finish_bench();
  end

  // PROTOCOL MONITOR

  bit monitor_on = 1'b0;
  bit error_first_cycle = 1'b0;
  int error_responses = 0;

  always @(posedge hclk) begin
    if (monitor_on) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("a", $sformatf("%s: ahb_hreadyout %b, ahb_hresp %b", run_name, ahb_hreadyout, ahb_hresp));
      else if (error_first_cycle && !(ahb_hreadyout && ahb_hresp))
        fail("a", $sformatf("%s: ERROR's first cycle followed by ahb_hreadyout %b, ahb_hresp %b", run_name,
                            ahb_hreadyout, ahb_hresp));
      else if (!error_first_cycle && ahb_hreadyout && ahb_hresp)
        fail("a", $sformatf("%s: ahb_hresp high with ahb_hreadyout high, without a first ERROR cycle", run_name));
      if (error_first_cycle && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) error_responses++;
      error_first_cycle = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    end
  end

  // AHB-LITE MASTER

  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
  } transfer_t;

  typedef struct {
    logic [31:0] rdata;
    logic error;
    int address_edge;
    int end_edge;
  } response_t;

  typedef transfer_t transfer_list_t[$];
  typedef response_t response_list_t[$];
  typedef logic [7:0] address_list_t[$];

  int taken = 0;                            // address phases taken since the run began

  function automatic transfer_t read_of(logic [7:0] address);
    return '{write: 1'b0, address: address, data: 32'h0};
  endfunction

  function automatic transfer_t write_of(logic [7:0] address, logic [31:0] data);
    return '{write: 1'b1, address: address, data: data};
  endfunction

  function automatic string name_of(logic [7:0] address);
    case (address)
      CTRL:      return "CTRL";
      STATUS:    return "STATUS";
      CLIPS:     return "CLIPS";
      DIAG_MAP0: return "DIAG_MAP0";
      DIAG_MAP1: return "DIAG_MAP1";
      DIAG_MAP2: return "DIAG_MAP2";
      MID_MAP2:  return "MID_MAP2";
      default:   return $sformatf("0x%02h", address);
    endcase
  endfunction

  task automatic drive_address(transfer_list_t list, int index);
    if (index < list.size()) begin
      ahb_hsel = 1'b1;
      ahb_htrans = NONSEQ;
      ahb_haddr = list[index].address;
      ahb_hwrite = list[index].write;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_haddr = 8'h0;
      ahb_hwrite = 1'b0;
    end
  endtask

  task automatic run_transfers(input transfer_list_t list, output response_list_t responses, input bit aligned = 1'b1);
    int next = 0;
    int data_phase = -1;
    int address_edge = 0;
    int started = hclk_count;
    responses = {};
    if (aligned) @(negedge hclk);
    drive_address(list, next);
    while (next < list.size() || data_phase >= 0) begin
      @(posedge hclk);
      if (hclk_count - started > TRANSFER_LIMIT) begin
        fail(current_case, $sformatf("%s: no response after %0d hclk cycles", run_name, TRANSFER_LIMIT));
        finish_bench();
      end
      if (ahb_hreadyout === 1'b1) begin
        if (data_phase >= 0)
          responses.push_back('{rdata: ahb_hrdata, error: ahb_hresp, address_edge: address_edge, end_edge: hclk_count});
        data_phase = -1;
        if (next < list.size()) begin
          data_phase = next;
          address_edge = hclk_count;
          next++;
          taken++;
        end
      end
      @(negedge hclk);
      drive_address(list, next);
      ahb_hwdata = data_phase >= 0 ? list[data_phase].data : 32'h0;
    end
  endtask

  // HOST STEPS

  task automatic single(input transfer_t transfer, output response_t response);
    transfer_list_t list;
    response_list_t responses;
    list.push_back(transfer);
    run_transfers(list, responses);
    response = responses[0];
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    response_t response;
    single(write_of(address, data), response);
    if (response.error !== 1'b0)
      fail(current_case, $sformatf("%s: write of %s answered ERROR", run_name, name_of(address)));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    response_t response;
    single(read_of(address), response);
    data = response.rdata;
    if (response.error !== 1'b0)
      fail(current_case, $sformatf("%s: read of %s answered ERROR", run_name, name_of(address)));
  endtask

  task automatic wait_status_clear(int index);
    logic [31:0] status;
    for (int tries = 0; tries < 40; tries++) begin
      read_register(STATUS, status);
      if (status[index] === 1'b0) return;
    end
    fail(current_case, $sformatf("%s: STATUS bit %0d never cleared", run_name, index));
  endtask

  // Leaves time for the last handshake to come back to rest.
  task automatic settle();
    repeat (8) @(negedge hclk);
  endtask

  task automatic load(logic [7:0] address, logic [31:0] data);
    write_register(address, data);
    wait_status_clear(1);
    settle();
  endtask

  // rst_n low for RESET_HCLKS hclk periods from delay after the address phase of transfer index
  task automatic cut(input transfer_list_t list, input int index, input real delay, output response_list_t responses);
    taken = 0;
    fork
      run_transfers(list, responses);
      begin
        wait (taken > index);
        #(delay);
        rst_n = 1'b0;
        #(RESET_HCLKS * HCLK_PERIOD);
        rst_n = 1'b1;
      end
    join
  endtask

  // host steps after a core reset
  task automatic check_cleared(address_list_t addresses);
    logic [31:0] status;
    logic [31:0] value;
    wait_status_clear(0);
    read_register(STATUS, status);
    if (status[1] !== 1'b0) fail(current_case, $sformatf("%s: update_pending still set after the reset", run_name));
    foreach (addresses[i]) begin
      read_register(addresses[i], value);
      if (value !== 32'h0)
        fail(current_case, $sformatf("%s: %s reads 0x%08h after the reset", run_name, name_of(addresses[i]), value));
    end
  endtask

  function automatic logic [31:0] pattern(int run);
    return 32'hD1A0_0001 | (32'(run) << 4);
  endfunction

  // A read cut by the core reset ends with ERROR, or with OKAY and the value
  // that the register held before the reset.
  function automatic void judge_read(response_t response, logic [31:0] held, ref int errors_seen, ref int okays_seen);
    if (response.error === 1'b1)
      errors_seen++;
    else if (response.error === 1'b0 && response.rdata === held)
      okays_seen++;
    else
      fail(current_case, $sformatf("%s: read ended %s with 0x%08h, the register held 0x%08h", run_name,
                                   response.error === 1'b0 ? "OKAY" : "unknown", response.rdata, held));
  endfunction

  function automatic int span_of(response_t response);
    return response.end_edge - response.address_edge;
  endfunction

  // CASE B: CORE RESET DURING A WAIT

  int runs = 0;

  // rst_n falls at STEPS offsets in every hclk cycle from the read's address
  // phase to one cycle past the end that it has without a reset.
  task automatic sweep_read(output string summary);
    transfer_list_t list;
    response_list_t responses;
    logic [31:0] held;
    int span;
    int errors_seen = 0;
    int okays_seen = 0;

    list.push_back(read_of(DIAG_MAP0));
    run_name = "DIAG_MAP0 read without a reset";
    load(DIAG_MAP0, pattern(runs));
    run_transfers(list, responses);
    span = span_of(responses[0]);

    for (int cycle = 0; cycle <= span; cycle++)
      for (int step = 0; step < STEPS; step++) begin
        runs++;
        held = pattern(runs);
        run_name = $sformatf("DIAG_MAP0 read, rst_n %0d + %0d/%0d hclk after its address phase", cycle, step, STEPS);
        load(DIAG_MAP0, held);
        cut(list, 0, offset_ns(cycle, step), responses);
        judge_read(responses[0], held, errors_seen, okays_seen);
        check_cleared('{DIAG_MAP0});
      end

    summary = $sformatf("read over %0d hclk cycles: %0d ERROR, %0d OKAY with the held value", span + 1, errors_seen,
                        okays_seen);
  endtask

  // The second write waits behind the first, which the core applies
  // APPLY_DELAY clk cycles after it arrives.
  task automatic sweep_write(input logic [7:0] first, input logic [7:0] second, output string summary);
    transfer_list_t list;
    response_list_t responses;
    int span;
    int errors_seen = 0;
    int okays_seen = 0;

    list.push_back(write_of(first, pattern(runs)));
    list.push_back(write_of(second, pattern(runs + 1)));
    run_name = $sformatf("%s write behind %s without a reset", name_of(second), name_of(first));
    run_transfers(list, responses);
    span = span_of(responses[1]);
    wait_status_clear(1);
    settle();

    for (int cycle = 0; cycle <= span; cycle++)
      for (int step = 0; step < STEPS; step++) begin
        runs++;
        list[0].data = pattern(runs);
        list[1].data = pattern(runs + 1);
        run_name = $sformatf("%s write behind %s, rst_n %0d + %0d/%0d hclk after its address phase", name_of(second),
                             name_of(first), cycle, step, STEPS);
        settle();
        cut(list, 1, offset_ns(cycle, step), responses);
        if (responses[0].error !== 1'b0)
          fail(current_case, $sformatf("%s: the first write answered %b", run_name, responses[0].error));
        if (responses[1].error === 1'b1)
          errors_seen++;
        else if (responses[1].error === 1'b0)
          okays_seen++;
        else
          fail(current_case, $sformatf("%s: the waiting write answered %b", run_name, responses[1].error));
        check_cleared('{first, second});
      end

    summary = $sformatf("%s behind %s over %0d hclk cycles: %0d ERROR, %0d OKAY", name_of(second), name_of(first),
                        span + 1, errors_seen, okays_seen);
  endtask

  task automatic case_b();
    string read_summary;
    string ctrl_summary;
    string map_summary;
    current_case = "b";
    sweep_read(read_summary);
    sweep_write(DIAG_MAP1, CTRL, ctrl_summary);
    sweep_write(CTRL, MID_MAP2, map_summary);
    if (errors_of("b") == 0) case_summary["b"] = {read_summary, "; ", ctrl_summary, "; ", map_summary};
  endtask

  // CASE C: READ DATA AT THE RESET EDGE
  // rst_n falls just before the k-th clk edge after the read's acknowledge
  // leaves the core. core_state is put back into CORE_TAKEN right after that
  // edge while the rest of the core side is cleared, as when the reset reaches
  // that flop one edge late.

  task automatic case_c();
    transfer_list_t list;
    response_list_t responses;
    logic [31:0] held;
    int errors_seen = 0;
    int okays_seen = 0;
    current_case = "c";
    list.push_back(read_of(DIAG_MAP0));

    for (int edge_index = 1; edge_index <= CUT_CLK_EDGES; edge_index++) begin
      runs++;
      held = pattern(runs);
      run_name = $sformatf("DIAG_MAP0 read, rst_n 19.5 ps before clk edge %0d after the acknowledge", edge_index);
      load(DIAG_MAP0, held);
      taken = 0;
      fork
        run_transfers(list, responses);
        begin
          @(posedge u_ahb_regs.u_ack_sync.d);
          #(edge_index * CLK_PERIOD - 0.0195);
          rst_n = 1'b0;
          @(posedge clk);
          #0.001;
          u_ahb_regs.core_state = CORE_TAKEN;
          #(RESET_HCLKS * HCLK_PERIOD - 0.0205);
          rst_n = 1'b1;
        end
      join
      judge_read(responses[0], held, errors_seen, okays_seen);
      check_cleared('{DIAG_MAP0});
    end

    if (errors_of("c") == 0)
      case_summary["c"] = $sformatf("%0d clk edges after the acknowledge: %0d ERROR, %0d OKAY with the held value",
                                    CUT_CLK_EDGES, errors_seen, okays_seen);
  endtask

  // CASE D: STATUS.CORE_IN_RESET
  // STATUS is read back to back while rst_n falls and rises. Its fall is at
  // STEPS offsets in one hclk period and its low time is four hclk periods
  // plus another offset. The assertion is held to the release's bound of
  // three hclk edges, because both pass the same two flops.

  task automatic case_d();
    int first_set = 1000;
    int last_set = -1000;
    int clips_errors = 0;
    current_case = "d";

    for (int step = 0; step < STEPS; step++) begin
      transfer_list_t list;
      response_list_t responses;
      response_t response;
      int fall_count = 0;
      int rise_count = 0;
      real low_ns = real'(4 * HCLK_PS + ((7 * step) % STEPS) * HCLK_PS / STEPS) / 1000.0;

      run_name = $sformatf("STATUS stream, rst_n %0d/%0d hclk after an edge", step, STEPS);
      repeat (STATUS_STREAM) list.push_back(read_of(STATUS));
      settle();
      taken = 0;
      fork
        run_transfers(list, responses);
        begin
          wait (taken > 0);
          #(offset_ns(2, step));
          rst_n = 1'b0;
          fall_count = hclk_count;
          #(low_ns);
          rst_n = 1'b1;
          rise_count = hclk_count;
        end
      join

      foreach (responses[i]) begin
        int after_fall = responses[i].address_edge - fall_count;
        int after_rise = responses[i].address_edge - rise_count;
        bit in_reset = responses[i].rdata[0];
        if (responses[i].error !== 1'b0 || span_of(responses[i]) != 1 || $isunknown(responses[i].rdata))
          fail("d", $sformatf("%s: STATUS read %0d answered %b after %0d wait states with 0x%08h", run_name, i,
                              responses[i].error, span_of(responses[i]) - 1, responses[i].rdata));
        else if (after_fall <= 0 && in_reset)
          fail("d", $sformatf("%s: core_in_reset set before rst_n falls", run_name));
        else if (after_fall >= 3 && after_rise <= 0 && !in_reset)
          fail("d", $sformatf("%s: core_in_reset clear at hclk edge %0d after rst_n falls", run_name, after_fall));
        else if (after_rise >= 4 && in_reset)
          fail("d", $sformatf("%s: core_in_reset set at hclk edge %0d after rst_n rises", run_name, after_rise));
        if (in_reset && after_rise <= 0 && after_fall < first_set) first_set = after_fall;
        if (in_reset && after_rise > last_set) last_set = after_rise;
      end

      // a core-register read in the first hclk cycle after the release
      run_name = $sformatf("CLIPS read at the first hclk edge after rst_n rises, %0d/%0d hclk after an edge", step,
                           STEPS);
      list = {};
      list.push_back(read_of(CLIPS));
      settle();
      #(offset_ns(0, step));
      rst_n = 1'b0;
      #(low_ns);
      rst_n = 1'b1;
      rise_count = hclk_count;
      run_transfers(list, responses, 1'b0);
      response = responses[0];
      if (response.address_edge != rise_count + 1)
        fail("d", $sformatf("%s: address phase at hclk edge %0d after the release", run_name,
                            response.address_edge - rise_count));
      else if (response.error !== 1'b1)
        fail("d", $sformatf("%s: answered OKAY with 0x%08h", run_name, response.rdata));
      else
        clips_errors++;
      wait_status_clear(0);
    end

    if (errors_of("d") == 0)
      case_summary["d"] = $sformatf({"core_in_reset read set from hclk edge %0d after the fall to edge %0d after ",
                                     "the rise, %0d of %0d CLIPS reads at the release ended with ERROR"},
                                    first_set, last_set, clips_errors, STEPS);
  endtask

  // CASE E: UPDATE_PENDING IN THE WRITE'S DATA PHASE
  // The STATUS read's address phase is the write's data phase, from which
  // update_pending is set (interface, Transfers).

  task automatic case_e();
    logic [7:0] targets[2] = '{CTRL, DIAG_MAP2};
    int pending_seen = 0;
    current_case = "e";

    for (int trial = 0; trial < 4; trial++)
      foreach (targets[t]) begin
        transfer_list_t list;
        response_list_t responses;
        logic [31:0] data = targets[t] == CTRL ? 32'(trial % 2 == 0) : pattern(runs + trial);
        logic [31:0] value;

        run_name = $sformatf("%s write and STATUS read back to back, trial %0d", name_of(targets[t]), trial);
        list.push_back(write_of(targets[t], data));
        list.push_back(read_of(STATUS));
        settle();
        repeat (trial) @(negedge clk);
        run_transfers(list, responses);
        if (responses[0].error !== 1'b0 || span_of(responses[0]) != 1)
          fail("e", $sformatf("%s: the write answered %b after %0d wait states", run_name, responses[0].error,
                              span_of(responses[0]) - 1));
        if (responses[1].error !== 1'b0)
          fail("e", $sformatf("%s: the STATUS read answered %b", run_name, responses[1].error));
        else if (responses[1].rdata[1] !== 1'b1)
          fail("e", $sformatf("%s: STATUS reads 0x%08h, update_pending clear", run_name, responses[1].rdata));
        else
          pending_seen++;

        wait_status_clear(1);
        read_register(targets[t], value);
        if (value !== data)
          fail("e", $sformatf("%s: %s reads 0x%08h after the write of 0x%08h", run_name, name_of(targets[t]), value,
                              data));
      end

    if (errors_of("e") == 0)
      case_summary["e"] = $sformatf("update_pending set in %0d of 8 STATUS reads back to back after a write",
                                    pending_seen);
  endtask

  // TEST

  initial begin
    $timeformat(-9, 4, " ns", 0);
    repeat (4) @(negedge hclk);
    ahb_hresetn = 1'b1;
    monitor_on = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    current_case = "b";
    wait_status_clear(0);

    case_b();
    case_c();
    case_d();
    case_e();

    if (errors_of("a") == 0)
      case_summary["a"] = $sformatf("%0d ERROR responses, each in two cycles", error_responses);
    finish_bench();
  end

endmodule

// Release 3.0's hclk reset synchronizer asserts asynchronously and has no
// parameter to choose.
module core_reset_unmended_tb;
  core_reset_tb #(
    .CLOCKED_ASSERTION (1'b0)
  ) bench ();
endmodule
