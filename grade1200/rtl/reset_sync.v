// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_n_out
);

  reg stage1;
  reg stage2;

  // These are the only asynchronously reset flops in the block.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan mode hands the raw reset through so that the tester controls it.
  assign rst_n_out = scan_mode ? rst_n : stage2;

endmodule
