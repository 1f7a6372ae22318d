// Crossbar from the four image words or the back row's ratios to the multiply lanes.
module read_crossbar #(
  parameter LANES = 16
) (
  input                    clk,
  input  [255:0]           image_rdata,
  input  [255:0]           s4_ratio,
  input                    s4_back,
  input  [LANES*4-1:0]     s4_select,
  output [LANES*16-1:0]    s5_value
);

  reg  [255:0] s4_image;
  wire [255:0] source;

  // READ REGISTER
  always @(posedge clk) begin
    s4_image <= image_rdata;
  end

  // Image values are indexed by slot and ratios by replica.
  assign source = s4_back ? s4_ratio : s4_image;

  // LANE SELECT
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      reg [15:0] value;
      always @(posedge clk) begin
        value <= source[16*s4_select[4*lane+3:4*lane] +: 16];
      end
      assign s5_value[16*lane+15:16*lane] = value;
    end
  endgenerate

endmodule
