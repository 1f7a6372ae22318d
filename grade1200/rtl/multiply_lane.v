// One multiply lane: a 16-bit value times an 8-bit weight.
module multiply_lane (
  input         clk,
  input  [15:0] s5_value,
  input  [7:0]  s4_weight,
  input         s5_lane_on,
  output [23:0] s6_product
);

  reg [7:0]  s5_weight;  // own copy, to keep the weight's fanout off the multiply
  reg [23:0] product;

  always @(posedge clk) begin
    s5_weight <= s4_weight;
    product <= s5_lane_on ? s5_value * s5_weight : 24'd0;
  end

  assign s6_product = product;

endmodule
