`timescale 1ns/1ps

package activity_pkg;
  typedef enum logic [2:0] {
    FORWARD,
    BACK,
    TILE_LOAD,
    ZEROING,
    DRAIN,
    OTHER
  } pass_t;
endpackage

// Pins 0 to 3 are the image banks' clk, 4 to 11 the correction banks' rclk
// and 12 to 19 their wclk. An access is the enable of the pin's port at the
// macro, sampled at the core clock's rising edge.
module activity_monitor #(
  parameter bit BY_PASS = 1'b1
) (
  input        clk,
  input        run,
  input [19:0] pin_clock,
  input [19:0] access,
  input [59:0] pass,
  input int    bench_errors,
  input int    bench_cycle
);
  import activity_pkg::*;

  localparam int PINS = 20;
  localparam int PASSES = 6;

  function automatic string pin_name(int pin);
    if (pin < 4) return $sformatf("image%0d clk", pin);
    if (pin < 12) return $sformatf("correction%0d rclk", pin - 4);
    return $sformatf("correction%0d wclk", pin - 12);
  endfunction

  // COUNTS

  int cycles = 0;
  int edges [PINS];
  int accesses [PINS];
  int unknown [PINS];
  int by_pass [PINS][PASSES];
  int out_of_step [PINS];
  int first_out_of_step [PINS];
  int window_edges [PINS];
  bit window_access [PINS];

  always @(posedge clk) begin
    if (run) begin
      cycles++;
      for (int pin = 0; pin < PINS; pin++) begin
        window_access[pin] = access[pin] === 1'b1;
        if (access[pin] === 1'b1) begin
          accesses[pin]++;
          by_pass[pin][pass[3 * pin +: 3]]++;
        end else if (access[pin] !== 1'b0) begin
          unknown[pin]++;
        end
      end
    end
  end

  for (genvar pin = 0; pin < PINS; pin++) begin : g_pin
    always @(posedge pin_clock[pin]) begin
      if (run) begin
        edges[pin]++;
        window_edges[pin]++;
      end
    end
  end

  // Each window runs from one falling edge of clk to the next, so a pin edge
  // a little after the core edge still lands in the cycle of its access.
  always @(negedge clk) begin
    if (run) begin
      for (int pin = 0; pin < PINS; pin++) begin
        if (window_edges[pin] != int'(window_access[pin])) begin
          if (out_of_step[pin] == 0) first_out_of_step[pin] = bench_cycle;
          out_of_step[pin]++;
        end
        window_edges[pin] = 0;
        window_access[pin] = 1'b0;
      end
    end
  end

  // REPORT

  final begin
    int failing;

    failing = 0;

    for (int pin = 0; pin < PINS; pin++) begin
      $display("ACTIVITY %s accesses %0d of %0d cycles (%0.1f%%)", pin_name(pin), accesses[pin], cycles,
               cycles == 0 ? 0.0 : 100.0 * accesses[pin] / cycles);
      if (BY_PASS)
        $display("ACTIVITY %s by pass: forward %0d, back %0d, tile load %0d, zeroing %0d, drain %0d, other %0d",
                 pin_name(pin), by_pass[pin][FORWARD], by_pass[pin][BACK], by_pass[pin][TILE_LOAD],
                 by_pass[pin][ZEROING], by_pass[pin][DRAIN], by_pass[pin][OTHER]);
    end

    for (int pin = 0; pin < PINS; pin++) begin
      if (edges[pin] != accesses[pin] || unknown[pin] != 0 || out_of_step[pin] != 0) begin
        failing++;
        $display("ACTIVITY FAIL: %s edges %0d accesses %0d", pin_name(pin), edges[pin], accesses[pin]);
        if (unknown[pin] != 0)
          $display("ACTIVITY %s enable unknown in %0d cycles", pin_name(pin), unknown[pin]);
        if (out_of_step[pin] != 0)
          $display("ACTIVITY %s edges out of step with accesses in %0d cycles, first at cycle %0d", pin_name(pin),
                   out_of_step[pin], first_out_of_step[pin]);
      end
    end

    if (cycles == 0) begin
      failing++;
      $display("ACTIVITY FAIL: no core cycle counted");
    end

    if (failing == 0 && bench_errors == 0) begin
      $display("ACTIVITY PASS");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failing pins, %0d bench mismatches", failing, bench_errors);
      $error("activity bench failed");
    end
  end
endmodule

// The locked bench drives the workload with +test=workload, and the counts
// run from the release of rst_n to its end.
module activity_tb;
  import activity_pkg::*;

  projector_tb bench ();

  wire [19:0] pin_clock;
  wire [19:0] access;
  wire [59:0] pass;

  // IMAGE BANKS

  for (genvar bank = 0; bank < 4; bank++) begin : g_image
    wire tile_sel = bench.dut.g_image_bank[bank].u_image_bank.tile_sel;
    wire write = bench.dut.g_image_bank[bank].u_image_bank.u_sram.we_in;

    assign pin_clock[bank] = bench.dut.g_image_bank[bank].u_image_bank.u_sram.clk;
    assign access[bank] = bench.dut.g_image_bank[bank].u_image_bank.u_sram.ce_in;
    assign pass[3 * bank +: 3] = !tile_sel ? FORWARD : write ? TILE_LOAD : OTHER;
  end

  // CORRECTION BANKS
  // A tile read of a correction word clears it through the write pins in the
  // next cycle, so a tile write right after a tile read of the same bank is
  // part of the drain. Any other tile write is zeroing.

  for (genvar bank = 0; bank < 8; bank++) begin : g_correction
    wire tile_sel = bench.dut.g_correction_bank[bank].u_correction_bank.tile_sel;
    wire read = bench.dut.g_correction_bank[bank].u_correction_bank.u_regfile.ren_in;
    logic tile_read_before = 1'b0;

    always @(posedge bench.clk) tile_read_before <= tile_sel & read;

    assign pin_clock[4 + bank] = bench.dut.g_correction_bank[bank].u_correction_bank.u_regfile.rclk;
    assign pin_clock[12 + bank] = bench.dut.g_correction_bank[bank].u_correction_bank.u_regfile.wclk;
    assign access[4 + bank] = read;
    assign access[12 + bank] = bench.dut.g_correction_bank[bank].u_correction_bank.u_regfile.wen_in;
    assign pass[3 * (4 + bank) +: 3] = tile_sel ? DRAIN : BACK;
    assign pass[3 * (12 + bank) +: 3] = !tile_sel ? BACK : tile_read_before ? DRAIN : ZEROING;
  end

  activity_monitor #(
    .BY_PASS (1'b1)
  ) monitor (
    .clk          (bench.clk),
    .run          (bench.rst_n),
    .pin_clock    (pin_clock),
    .access       (access),
    .pass         (pass),
    .bench_errors (bench.errors),
    .bench_cycle  (bench.cycle)
  );
endmodule

// A flat netlist keeps the wrapper instances only in the macros' escaped
// names, so the pins are listed one by one and the passes are not told apart.
module activity_netlist_tb;
  import activity_pkg::*;

  projector_tb bench ();

  wire [19:0] pin_clock;
  wire [19:0] access;

  // IMAGE BANKS

  assign pin_clock[0] = bench.dut.\g_image_bank[0].u_image_bank.u_sram .clk;
  assign pin_clock[1] = bench.dut.\g_image_bank[1].u_image_bank.u_sram .clk;
  assign pin_clock[2] = bench.dut.\g_image_bank[2].u_image_bank.u_sram .clk;
  assign pin_clock[3] = bench.dut.\g_image_bank[3].u_image_bank.u_sram .clk;

  assign access[0] = bench.dut.\g_image_bank[0].u_image_bank.u_sram .ce_in;
  assign access[1] = bench.dut.\g_image_bank[1].u_image_bank.u_sram .ce_in;
  assign access[2] = bench.dut.\g_image_bank[2].u_image_bank.u_sram .ce_in;
  assign access[3] = bench.dut.\g_image_bank[3].u_image_bank.u_sram .ce_in;

  // CORRECTION BANK READS

  assign pin_clock[4] = bench.dut.\g_correction_bank[0].u_correction_bank.u_regfile .rclk;
  assign pin_clock[5] = bench.dut.\g_correction_bank[1].u_correction_bank.u_regfile .rclk;
  assign pin_clock[6] = bench.dut.\g_correction_bank[2].u_correction_bank.u_regfile .rclk;
  assign pin_clock[7] = bench.dut.\g_correction_bank[3].u_correction_bank.u_regfile .rclk;
  assign pin_clock[8] = bench.dut.\g_correction_bank[4].u_correction_bank.u_regfile .rclk;
  assign pin_clock[9] = bench.dut.\g_correction_bank[5].u_correction_bank.u_regfile .rclk;
  assign pin_clock[10] = bench.dut.\g_correction_bank[6].u_correction_bank.u_regfile .rclk;
  assign pin_clock[11] = bench.dut.\g_correction_bank[7].u_correction_bank.u_regfile .rclk;

  assign access[4] = bench.dut.\g_correction_bank[0].u_correction_bank.u_regfile .ren_in;
  assign access[5] = bench.dut.\g_correction_bank[1].u_correction_bank.u_regfile .ren_in;
  assign access[6] = bench.dut.\g_correction_bank[2].u_correction_bank.u_regfile .ren_in;
  assign access[7] = bench.dut.\g_correction_bank[3].u_correction_bank.u_regfile .ren_in;
  assign access[8] = bench.dut.\g_correction_bank[4].u_correction_bank.u_regfile .ren_in;
  assign access[9] = bench.dut.\g_correction_bank[5].u_correction_bank.u_regfile .ren_in;
  assign access[10] = bench.dut.\g_correction_bank[6].u_correction_bank.u_regfile .ren_in;
  assign access[11] = bench.dut.\g_correction_bank[7].u_correction_bank.u_regfile .ren_in;

  // CORRECTION BANK WRITES

  assign pin_clock[12] = bench.dut.\g_correction_bank[0].u_correction_bank.u_regfile .wclk;
  assign pin_clock[13] = bench.dut.\g_correction_bank[1].u_correction_bank.u_regfile .wclk;
  assign pin_clock[14] = bench.dut.\g_correction_bank[2].u_correction_bank.u_regfile .wclk;
  assign pin_clock[15] = bench.dut.\g_correction_bank[3].u_correction_bank.u_regfile .wclk;
  assign pin_clock[16] = bench.dut.\g_correction_bank[4].u_correction_bank.u_regfile .wclk;
  assign pin_clock[17] = bench.dut.\g_correction_bank[5].u_correction_bank.u_regfile .wclk;
  assign pin_clock[18] = bench.dut.\g_correction_bank[6].u_correction_bank.u_regfile .wclk;
  assign pin_clock[19] = bench.dut.\g_correction_bank[7].u_correction_bank.u_regfile .wclk;

  assign access[12] = bench.dut.\g_correction_bank[0].u_correction_bank.u_regfile .wen_in;
  assign access[13] = bench.dut.\g_correction_bank[1].u_correction_bank.u_regfile .wen_in;
  assign access[14] = bench.dut.\g_correction_bank[2].u_correction_bank.u_regfile .wen_in;
  assign access[15] = bench.dut.\g_correction_bank[3].u_correction_bank.u_regfile .wen_in;
  assign access[16] = bench.dut.\g_correction_bank[4].u_correction_bank.u_regfile .wen_in;
  assign access[17] = bench.dut.\g_correction_bank[5].u_correction_bank.u_regfile .wen_in;
  assign access[18] = bench.dut.\g_correction_bank[6].u_correction_bank.u_regfile .wen_in;
  assign access[19] = bench.dut.\g_correction_bank[7].u_correction_bank.u_regfile .wen_in;

  activity_monitor #(
    .BY_PASS (1'b0)
  ) monitor (
    .clk          (bench.clk),
    .run          (bench.rst_n),
    .pin_clock    (pin_clock),
    .access       (access),
    .pass         ({20{OTHER}}),
    .bench_errors (bench.errors),
    .bench_cycle  (bench.cycle)
  );
endmodule
