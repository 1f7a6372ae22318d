// One image bank: the SRAM macro behind the tile and pipeline select.
module image_bank (
  input         clk,
  input         tile_sel,
  input         pipe_ce,
  input  [6:0]  pipe_addr,
  input         tile_ce,
  input         tile_we,
  input  [6:0]  tile_addr,
  input  [63:0] tile_wdata,
  output [63:0] rdata
);

  wire       sram_ce;
  wire       sram_we;
  wire [6:0] sram_addr;

  // PORT SELECT
  // The pipeline only reads, so write data always comes from the tile port.
  assign sram_ce = tile_sel ? tile_ce : pipe_ce;
  assign sram_we = tile_sel & tile_we;
  assign sram_addr = tile_sel ? tile_addr : pipe_addr;

  fakeram7_128x64 u_sram (
    .clk     (clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (tile_wdata),
    .rd_out  (rdata)
  );

endmodule
