`timescale 1ns/1ps

package activity_pkg;
  typedef enum logic [2:0] {
    FORWARD,
    BACK,
    TILE_LOAD,
    IMAGE_READ,
    ZEROING,      // correction beat written
    DRAIN,        // correction beat read and cleared
    IDLE
  } pass_t;
endpackage

// Pins 0 to 3 are the image banks' clk, 4 to 11 the correction banks' rclk
// and 12 to 19 their wclk. The accesses that each pin owes are worked out
// from the transactions at the block's row and tile ports, and the enables
// are the macro's own pins, sampled at the core clock's rising edge.
module activity_monitor (
  input        clk,
  input        rst_n,
  input [19:0] pin_clock,
  input [19:0] enable,
  input        row_valid,
  input        row_ready,
  input [63:0] row_data,
  input        tile_req_valid,
  input        tile_req_ready,
  input        tile_req_write,
  input [9:0]  tile_req_addr,
  input int    bench_errors,
  input int    bench_entries,
  input int    bench_cycle
);
  import activity_pkg::*;

  localparam int PINS = 20;
  localparam int PASSES = 7;

  function automatic string pin_name(int pin);
    if (pin < 4) return $sformatf("image%0d clk", pin);
    if (pin < 12) return $sformatf("correction%0d rclk", pin - 4);
    return $sformatf("correction%0d wclk", pin - 12);
  endfunction

  // OWED ACCESSES
  // Each pin keeps the passes of the accesses it still owes in a ring, oldest
  // at the head. The ports hold far fewer accesses in flight than the ring.
  // Plain arrays stand in for queues, because Verilator pushes to and pops
  // from a copy of a queue that is an element of an unpacked array.

  localparam int RING = 1024;

  pass_t owed [PINS][RING];
  int owed_head [PINS];
  int owed_tail [PINS];
  int overflow [PINS];
  int expected [PINS][PASSES];
  int transactions [PASSES];
  pass_t latest = IDLE;

  function automatic void owe(int pin, pass_t pass);
    expected[pin][pass]++;
    if (owed_tail[pin] - owed_head[pin] < RING) begin
      owed[pin][owed_tail[pin] % RING] = pass;
      owed_tail[pin]++;
    end else begin
      overflow[pin]++;
    end
  endfunction

  // One forward entry reads one word in every image bank, and one back entry
  // reads and writes one word in every correction bank.
  function automatic void entry_taken(bit back);
    if (back) begin
      for (int bank = 0; bank < 8; bank++) begin
        owe(4 + bank, BACK);
        owe(12 + bank, BACK);
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) owe(bank, FORWARD);
    end
    latest = back ? BACK : FORWARD;
    transactions[latest]++;
  endfunction

  // An image beat is two words of one bank, so two accesses. A correction beat
  // is one word in each bank of a pair, and a read clears what it returns
  // through the write pins. Unmapped beats reach no bank.
  function automatic void tile_taken(bit write, logic [9:0] addr);
    if (addr[9]) begin
      latest = write ? ZEROING : DRAIN;
      transactions[latest]++;
      for (int half = 0; half < 2; half++) begin
        int bank = 2 * addr[8:7] + half;
        if (!write) owe(4 + bank, DRAIN);
        owe(12 + bank, latest);
      end
    end else if (!addr[8]) begin
      latest = write ? TILE_LOAD : IMAGE_READ;
      transactions[latest]++;
      repeat (2) owe(addr[7:6], latest);
    end
  endfunction

  // ROW PORT
  // The row stream is decoded as the specification's row format gives it, to
  // find each entry and the pass of its row.

  int row_left = 0;
  bit row_back = 1'b0;
  bit long_open = 1'b0;   // first unit of a long code taken
  int rows_taken = 0;

  function automatic void row_beat_taken(logic [63:0] beat);
    if (row_left == 0) begin
      row_left = beat[7:0] == 8'd0 ? 256 : int'(beat[7:0]);
      row_back = beat[8];
      rows_taken++;
    end else begin
      for (int unit = 0; unit < 4 && row_left > 0; unit++) begin
        if (long_open || !beat[16 * unit + 15]) begin
          long_open = 1'b0;
          row_left--;
          entry_taken(row_back);
        end else begin
          long_open = 1'b1;
        end
      end
    end
  endfunction

  // PORT AND ENABLE SAMPLES
  // A transfer moves at a rising edge with valid and ready both high.

  int cycles = 0;
  int enables [PINS];
  int unknown [PINS];
  bit window_enable [PINS];
  bit row_sampled = 1'b0;
  logic [63:0] row_sample;
  bit tile_sampled = 1'b0;
  bit tile_write_sample;
  logic [9:0] tile_addr_sample;

  always @(posedge clk) begin
    row_sampled = rst_n && row_valid === 1'b1 && row_ready === 1'b1;
    row_sample = row_data;
    tile_sampled = rst_n && tile_req_valid === 1'b1 && tile_req_ready === 1'b1;
    tile_write_sample = tile_req_write;
    tile_addr_sample = tile_req_addr;

    if (rst_n) begin
      cycles++;
      for (int pin = 0; pin < PINS; pin++) begin
        window_enable[pin] = enable[pin] === 1'b1;
        if (enable[pin] === 1'b1) enables[pin]++;
        else if (enable[pin] !== 1'b0) unknown[pin]++;
      end
    end
  end

  // PIN EDGES

  int edges [PINS];
  int window_edges [PINS];

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(posedge pin_clock[pin]) begin
      if (rst_n) begin
        edges[pin]++;
        window_edges[pin]++;
      end
    end
  end

  // WINDOWS
  // Each window runs from one falling edge of clk to the next, so a pin edge
  // a little after the core edge still lands in the cycle of its enable. An
  // edge pays the oldest access that its pin owes, and one with nothing owed
  // is put down to the pass of the latest transaction at the ports.

  int extra [PINS];
  int by_pass [PINS][PASSES];
  int out_of_step [PINS];
  int first_out_of_step [PINS];

  always @(negedge clk) begin
    pass_t pass;

    if (!rst_n) begin
      row_left = 0;
      long_open = 1'b0;
    end else begin
      for (int pin = 0; pin < PINS; pin++) begin
        if (window_edges[pin] != int'(window_enable[pin])) begin
          if (out_of_step[pin] == 0) first_out_of_step[pin] = bench_cycle;
          out_of_step[pin]++;
        end
        repeat (window_edges[pin]) begin
          if (owed_tail[pin] != owed_head[pin]) begin
            pass = owed[pin][owed_head[pin] % RING];
            owed_head[pin]++;
          end else begin
            pass = latest;
            extra[pin]++;
          end
          by_pass[pin][pass]++;
        end
        window_edges[pin] = 0;
        window_enable[pin] = 1'b0;
      end

      if (row_sampled) row_beat_taken(row_sample);
      if (tile_sampled) tile_taken(tile_write_sample, tile_addr_sample);
    end
  end

  // A core reset discards accepted transactions whose accesses are still owed,
  // so the counts hold only for a run with none after the first release.
  int core_resets = 0;

  always @(negedge rst_n) begin
    if (cycles > 0) core_resets++;
  end

  // REPORT

  final begin
    int failing_pins;
    int failing_checks;
    int total [PINS];
    int entries;

    failing_pins = 0;
    failing_checks = 0;
    entries = transactions[FORWARD] + transactions[BACK];

    $display("ACTIVITY run: %0d cycles, %0d rows, %0d forward entries, %0d back entries", cycles, rows_taken,
             transactions[FORWARD], transactions[BACK]);
    $display("ACTIVITY tile requests: %0d image writes, %0d image reads, %0d correction writes, %0d correction reads",
             transactions[TILE_LOAD], transactions[IMAGE_READ], transactions[ZEROING], transactions[DRAIN]);

    for (int pin = 0; pin < PINS; pin++) begin
      total[pin] = 0;
      for (int pass = 0; pass < PASSES; pass++) total[pin] += expected[pin][pass];
      $display("ACTIVITY %s edges %0d expected %0d enables %0d of %0d cycles (%0.1f%%)", pin_name(pin), edges[pin],
               total[pin], enables[pin], cycles, cycles == 0 ? 0.0 : 100.0 * edges[pin] / cycles);
      $display("ACTIVITY %s by pass: forward %0d, back %0d, tile load %0d, image read %0d, zeroing %0d, drain %0d, idle %0d",
               pin_name(pin), by_pass[pin][FORWARD], by_pass[pin][BACK], by_pass[pin][TILE_LOAD],
               by_pass[pin][IMAGE_READ], by_pass[pin][ZEROING], by_pass[pin][DRAIN], by_pass[pin][IDLE]);
    end

    for (int pin = 0; pin < PINS; pin++) begin
      if (edges[pin] != total[pin] || extra[pin] != 0 || overflow[pin] != 0 || edges[pin] != enables[pin] ||
          unknown[pin] != 0 || out_of_step[pin] != 0) begin
        failing_pins++;
        $display("ACTIVITY FAIL: %s edges %0d expected %0d enables %0d", pin_name(pin), edges[pin], total[pin],
                 enables[pin]);
        $display("ACTIVITY %s expected by pass: forward %0d, back %0d, tile load %0d, image read %0d, zeroing %0d, drain %0d",
                 pin_name(pin), expected[pin][FORWARD], expected[pin][BACK], expected[pin][TILE_LOAD],
                 expected[pin][IMAGE_READ], expected[pin][ZEROING], expected[pin][DRAIN]);
        if (extra[pin] != 0)
          $display("ACTIVITY %s %0d edges with no access owed", pin_name(pin), extra[pin]);
        if (owed_tail[pin] != owed_head[pin])
          $display("ACTIVITY %s %0d accesses owed with no edge, the first in pass %s", pin_name(pin),
                   owed_tail[pin] - owed_head[pin], owed[pin][owed_head[pin] % RING].name());
        if (overflow[pin] != 0)
          $display("ACTIVITY %s more than %0d accesses owed at once", pin_name(pin), RING);
        if (unknown[pin] != 0)
          $display("ACTIVITY %s enable unknown in %0d cycles", pin_name(pin), unknown[pin]);
        if (out_of_step[pin] != 0)
          $display("ACTIVITY %s edges out of step with enables in %0d cycles, first at cycle %0d", pin_name(pin),
                   out_of_step[pin], first_out_of_step[pin]);
      end
    end

    if (cycles == 0 || entries == 0) begin
      failing_checks++;
      $display("ACTIVITY FAIL: no core cycle or no entry counted");
    end
    if (entries != bench_entries) begin
      failing_checks++;
      $display("ACTIVITY FAIL: %0d entries decoded at the row port, %0d sent by the bench", entries, bench_entries);
    end
    if (row_left != 0 || long_open) begin
      failing_checks++;
      $display("ACTIVITY FAIL: the row stream ends inside a row, %0d entries short", row_left);
    end
    if (core_resets != 0) begin
      failing_checks++;
      $display("ACTIVITY FAIL: %0d core resets during the run, whose accesses cannot be predicted", core_resets);
    end

    if (failing_pins == 0 && failing_checks == 0 && bench_errors == 0) begin
      $display("ACTIVITY PASS");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failing pins, %0d failing run checks, %0d bench mismatches", failing_pins, failing_checks,
               bench_errors);
      $error("activity bench failed");
    end
  end
endmodule

// The locked bench drives the workload with +test=workload, and the counts
// run from the release of rst_n to its end.
module activity_tb;
  projector_tb bench ();

  wire [19:0] pin_clock;
  wire [19:0] enable;

  // IMAGE BANKS

  for (genvar bank = 0; bank < 4; bank++) begin : g_image
    assign pin_clock[bank] = bench.dut.g_image_bank[bank].u_image_bank.u_sram.clk;
    assign enable[bank] = bench.dut.g_image_bank[bank].u_image_bank.u_sram.ce_in;
  end

  // CORRECTION BANKS

  for (genvar bank = 0; bank < 8; bank++) begin : g_correction
    assign pin_clock[4 + bank] = bench.dut.g_correction_bank[bank].u_correction_bank.u_regfile.rclk;
    assign pin_clock[12 + bank] = bench.dut.g_correction_bank[bank].u_correction_bank.u_regfile.wclk;
    assign enable[4 + bank] = bench.dut.g_correction_bank[bank].u_correction_bank.u_regfile.ren_in;
    assign enable[12 + bank] = bench.dut.g_correction_bank[bank].u_correction_bank.u_regfile.wen_in;
  end

  activity_monitor monitor (
    .clk            (bench.clk),
    .rst_n          (bench.rst_n),
    .pin_clock      (pin_clock),
    .enable         (enable),
    .row_valid      (bench.row_valid),
    .row_ready      (bench.row_ready),
    .row_data       (bench.row_data),
    .tile_req_valid (bench.tile_req_valid),
    .tile_req_ready (bench.tile_req_ready),
    .tile_req_write (bench.tile_req_write),
    .tile_req_addr  (bench.tile_req_addr),
    .bench_errors   (bench.errors),
    .bench_entries  (bench.entries_expected),
    .bench_cycle    (bench.cycle)
  );
endmodule

// A flat netlist keeps the wrapper instances only in the macros' escaped
// names, so the pins are listed one by one.
module activity_netlist_tb;
  projector_tb bench ();

  wire [19:0] pin_clock;
  wire [19:0] enable;

  // IMAGE BANKS

  assign pin_clock[0] = bench.dut.\g_image_bank[0].u_image_bank.u_sram .clk;
  assign pin_clock[1] = bench.dut.\g_image_bank[1].u_image_bank.u_sram .clk;
  assign pin_clock[2] = bench.dut.\g_image_bank[2].u_image_bank.u_sram .clk;
  assign pin_clock[3] = bench.dut.\g_image_bank[3].u_image_bank.u_sram .clk;

  assign enable[0] = bench.dut.\g_image_bank[0].u_image_bank.u_sram .ce_in;
  assign enable[1] = bench.dut.\g_image_bank[1].u_image_bank.u_sram .ce_in;
  assign enable[2] = bench.dut.\g_image_bank[2].u_image_bank.u_sram .ce_in;
  assign enable[3] = bench.dut.\g_image_bank[3].u_image_bank.u_sram .ce_in;

  // CORRECTION BANK READS

  assign pin_clock[4] = bench.dut.\g_correction_bank[0].u_correction_bank.u_regfile .rclk;
  assign pin_clock[5] = bench.dut.\g_correction_bank[1].u_correction_bank.u_regfile .rclk;
  assign pin_clock[6] = bench.dut.\g_correction_bank[2].u_correction_bank.u_regfile .rclk;
  assign pin_clock[7] = bench.dut.\g_correction_bank[3].u_correction_bank.u_regfile .rclk;
  assign pin_clock[8] = bench.dut.\g_correction_bank[4].u_correction_bank.u_regfile .rclk;
  assign pin_clock[9] = bench.dut.\g_correction_bank[5].u_correction_bank.u_regfile .rclk;
  assign pin_clock[10] = bench.dut.\g_correction_bank[6].u_correction_bank.u_regfile .rclk;
  assign pin_clock[11] = bench.dut.\g_correction_bank[7].u_correction_bank.u_regfile .rclk;

  assign enable[4] = bench.dut.\g_correction_bank[0].u_correction_bank.u_regfile .ren_in;
  assign enable[5] = bench.dut.\g_correction_bank[1].u_correction_bank.u_regfile .ren_in;
  assign enable[6] = bench.dut.\g_correction_bank[2].u_correction_bank.u_regfile .ren_in;
  assign enable[7] = bench.dut.\g_correction_bank[3].u_correction_bank.u_regfile .ren_in;
  assign enable[8] = bench.dut.\g_correction_bank[4].u_correction_bank.u_regfile .ren_in;
  assign enable[9] = bench.dut.\g_correction_bank[5].u_correction_bank.u_regfile .ren_in;
  assign enable[10] = bench.dut.\g_correction_bank[6].u_correction_bank.u_regfile .ren_in;
  assign enable[11] = bench.dut.\g_correction_bank[7].u_correction_bank.u_regfile .ren_in;

  // CORRECTION BANK WRITES

  assign pin_clock[12] = bench.dut.\g_correction_bank[0].u_correction_bank.u_regfile .wclk;
  assign pin_clock[13] = bench.dut.\g_correction_bank[1].u_correction_bank.u_regfile .wclk;
  assign pin_clock[14] = bench.dut.\g_correction_bank[2].u_correction_bank.u_regfile .wclk;
  assign pin_clock[15] = bench.dut.\g_correction_bank[3].u_correction_bank.u_regfile .wclk;
  assign pin_clock[16] = bench.dut.\g_correction_bank[4].u_correction_bank.u_regfile .wclk;
  assign pin_clock[17] = bench.dut.\g_correction_bank[5].u_correction_bank.u_regfile .wclk;
  assign pin_clock[18] = bench.dut.\g_correction_bank[6].u_correction_bank.u_regfile .wclk;
  assign pin_clock[19] = bench.dut.\g_correction_bank[7].u_correction_bank.u_regfile .wclk;

  assign enable[12] = bench.dut.\g_correction_bank[0].u_correction_bank.u_regfile .wen_in;
  assign enable[13] = bench.dut.\g_correction_bank[1].u_correction_bank.u_regfile .wen_in;
  assign enable[14] = bench.dut.\g_correction_bank[2].u_correction_bank.u_regfile .wen_in;
  assign enable[15] = bench.dut.\g_correction_bank[3].u_correction_bank.u_regfile .wen_in;
  assign enable[16] = bench.dut.\g_correction_bank[4].u_correction_bank.u_regfile .wen_in;
  assign enable[17] = bench.dut.\g_correction_bank[5].u_correction_bank.u_regfile .wen_in;
  assign enable[18] = bench.dut.\g_correction_bank[6].u_correction_bank.u_regfile .wen_in;
  assign enable[19] = bench.dut.\g_correction_bank[7].u_correction_bank.u_regfile .wen_in;

  activity_monitor monitor (
    .clk            (bench.clk),
    .rst_n          (bench.rst_n),
    .pin_clock      (pin_clock),
    .enable         (enable),
    .row_valid      (bench.row_valid),
    .row_ready      (bench.row_ready),
    .row_data       (bench.row_data),
    .tile_req_valid (bench.tile_req_valid),
    .tile_req_ready (bench.tile_req_ready),
    .tile_req_write (bench.tile_req_write),
    .tile_req_addr  (bench.tile_req_addr),
    .bench_errors   (bench.errors),
    .bench_entries  (bench.entries_expected),
    .bench_cycle    (bench.cycle)
  );
endmodule
