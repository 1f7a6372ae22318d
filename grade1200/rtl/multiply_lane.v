// One multiply lane: a 16-bit value times an 8-bit weight, over two stages.
module multiply_lane (
  input         clk,
  input  [15:0] s5_value,
  input  [7:0]  s4_weight,
  input         s5_lane_on,
  output [23:0] s7_product
);

  reg [7:0]  s5_weight;  // own copy, to keep the weight's fanout off the multiply
  reg [19:0] s6_low;     // value times the weight's low nibble
  reg [19:0] s6_high;    // value times the weight's high nibble
  reg [23:0] product;

  // PARTIAL PRODUCTS
  always @(posedge clk) begin
    s5_weight <= s4_weight;
    s6_low <= s5_lane_on ? s5_value * s5_weight[3:0] : 20'd0;
    s6_high <= s5_lane_on ? s5_value * s5_weight[7:4] : 20'd0;
  end

  // PRODUCT
  always @(posedge clk) begin
    product <= {4'd0, s6_low} + {s6_high, 4'd0};
  end

  assign s7_product = product;

endmodule
