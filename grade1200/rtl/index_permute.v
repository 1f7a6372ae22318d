// Replica slot, ratio select and lane enable of one lane, computed at stage 2.
module index_permute (
  input         clk,
  input  [3:0]  lane,        // replica in a forward pass, slot in a back pass
  input  [3:0]  s1_slot,
  input  [15:0] s1_mask,
  input         s1_back,
  output [3:0]  s4_select,
  output        s5_lane_on
);

  wire [1:0] rot;
  wire       refl;
  wire       mirror;
  wire [1:0] forward_rot;
  wire [3:0] forward_slot;
  wire       back_refl;
  wire       back_mirror;
  wire [1:0] back_rot;
  wire [3:0] back_replica;
  wire [3:0] replica;

  reg  [3:0] s2_select;
  reg  [3:0] s3_select;
  reg  [3:0] s4_select_q;
  reg        s2_lane_on;
  reg        s3_lane_on;
  reg        s4_lane_on;
  reg        s5_lane_on_q;

  assign rot = s1_slot[3:2];
  assign refl = s1_slot[1];
  assign mirror = s1_slot[0];

  // FORWARD: SLOT HOLDING REPLICA lane
  assign forward_rot = lane[1] ? lane[3:2] - rot : lane[3:2] + rot;
  assign forward_slot = {forward_rot, refl ^ lane[1], mirror ^ lane[0]};

  // BACK: REPLICA LANDING ON SLOT lane
  assign back_refl = refl ^ lane[1];
  assign back_mirror = mirror ^ lane[0];
  assign back_rot = back_refl ? lane[3:2] + rot : lane[3:2] - rot;
  assign back_replica = {back_rot, back_refl, back_mirror};

  assign replica = s1_back ? back_replica : lane;

  // SELECT PIPE
  always @(posedge clk) begin
    s2_select <= s1_back ? back_replica : forward_slot;
    s3_select <= s2_select;
    s4_select_q <= s3_select;
    s2_lane_on <= ~s1_mask[replica];
    s3_lane_on <= s2_lane_on;
    s4_lane_on <= s3_lane_on;
    s5_lane_on_q <= s4_lane_on;
  end

  assign s4_select = s4_select_q;
  assign s5_lane_on = s5_lane_on_q;

endmodule
