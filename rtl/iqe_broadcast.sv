// Broadcast of cos and sin to the channels, B1 to B3 on every path.
// B1 stands at the generator, one B2 serves each row of channels (0 to 4
// north of the spine, 5 to 7 south of it), and each channel has its own B3
// beside its pins, so every channel sees the same angle in the same cycle.
module iqe_broadcast
  import iqe_pkg::*;
(
  input  logic                                clk_dsp,
  input  logic [4*ANGLE_W-1:0]                angle,
  output logic [CHANNELS-1:0][4*ANGLE_W-1:0] channel_angle
);

  logic [4*ANGLE_W-1:0] b1_angle;
  logic [4*ANGLE_W-1:0] b2_north_angle;
  logic [4*ANGLE_W-1:0] b2_south_angle;

  iqe_angle_stage u_b1 (
    .clk_dsp  (clk_dsp),
    .angle_in (angle),
    .angle_out(b1_angle)
  );

  // row stages
  iqe_angle_stage u_b2_north (
    .clk_dsp  (clk_dsp),
    .angle_in (b1_angle),
    .angle_out(b2_north_angle)
  );

  iqe_angle_stage u_b2_south (
    .clk_dsp  (clk_dsp),
    .angle_in (b1_angle),
    .angle_out(b2_south_angle)
  );

  // channel stages
  iqe_angle_stage u_b3_0 (
    .clk_dsp  (clk_dsp),
    .angle_in (b2_north_angle),
    .angle_out(channel_angle[0])
  );

  iqe_angle_stage u_b3_1 (
    .clk_dsp  (clk_dsp),
    .angle_in (b2_north_angle),
    .angle_out(channel_angle[1])
  );

  iqe_angle_stage u_b3_2 (
    .clk_dsp  (clk_dsp),
    .angle_in (b2_north_angle),
    .angle_out(channel_angle[2])
  );

  iqe_angle_stage u_b3_3 (
    .clk_dsp  (clk_dsp),
    .angle_in (b2_north_angle),
    .angle_out(channel_angle[3])
  );

  iqe_angle_stage u_b3_4 (
    .clk_dsp  (clk_dsp),
    .angle_in (b2_north_angle),
    .angle_out(channel_angle[4])
  );

  iqe_angle_stage u_b3_5 (
    .clk_dsp  (clk_dsp),
    .angle_in (b2_south_angle),
    .angle_out(channel_angle[5])
  );

  iqe_angle_stage u_b3_6 (
    .clk_dsp  (clk_dsp),
    .angle_in (b2_south_angle),
    .angle_out(channel_angle[6])
  );

  iqe_angle_stage u_b3_7 (
    .clk_dsp  (clk_dsp),
    .angle_in (b2_south_angle),
    .angle_out(channel_angle[7])
  );

endmodule
