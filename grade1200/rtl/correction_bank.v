// One correction bank: the register file macro behind the tile and pipeline select.
module correction_bank (
  input         clk,
  input         tile_sel,
  input         pipe_ren,
  input  [6:0]  pipe_raddr,
  input         pipe_wen,
  input  [6:0]  pipe_waddr,
  input  [63:0] pipe_wdata,
  input         tile_ren,
  input  [6:0]  tile_raddr,
  input         tile_wen,
  input  [6:0]  tile_waddr,
  input  [63:0] tile_wdata,
  output [63:0] rdata
);

  wire        regfile_ren;
  wire [6:0]  regfile_raddr;
  wire        regfile_wen;
  wire [6:0]  regfile_waddr;
  wire [63:0] regfile_wdata;

  // PORT SELECT
  assign regfile_ren = tile_sel ? tile_ren : pipe_ren;
  assign regfile_raddr = tile_sel ? tile_raddr : pipe_raddr;
  assign regfile_wen = tile_sel ? tile_wen : pipe_wen;
  assign regfile_waddr = tile_sel ? tile_waddr : pipe_waddr;
  assign regfile_wdata = tile_sel ? tile_wdata : pipe_wdata;

  // Every write is a whole word, so the mask is tied high.
  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (regfile_ren),
    .raddr_in  (regfile_raddr),
    .rdata_out (rdata),
    .wen_in    (regfile_wen),
    .waddr_in  (regfile_waddr),
    .wdata_in  (regfile_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
