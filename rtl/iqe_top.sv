// Top level: eight channel partitions around the shared phase-noise generator.
// Samples reach each partition through its own input pipeline and leave
// through its own output pipeline, three stages each for every channel, and
// the profile strobe follows the samples through three stages of its own. The
// ring runs from the master (node 0) through channels 0 to 7 and back through
// the master's output register.
module iqe_top
  import iqe_pkg::*;
(
  input  logic                  clk_dsp,
  input  logic                  clk_ring,
  input  logic                  rst_dsp_n,
  input  logic                  rst_ring_n,

  input  logic [PAIR_W-1:0]     s_axis0_tdata,
  input  logic                  s_axis0_tvalid,
  input  logic [PAIR_W-1:0]     s_axis1_tdata,
  input  logic                  s_axis1_tvalid,
  input  logic [PAIR_W-1:0]     s_axis2_tdata,
  input  logic                  s_axis2_tvalid,
  input  logic [PAIR_W-1:0]     s_axis3_tdata,
  input  logic                  s_axis3_tvalid,
  input  logic [PAIR_W-1:0]     s_axis4_tdata,
  input  logic                  s_axis4_tvalid,
  input  logic [PAIR_W-1:0]     s_axis5_tdata,
  input  logic                  s_axis5_tvalid,
  input  logic [PAIR_W-1:0]     s_axis6_tdata,
  input  logic                  s_axis6_tvalid,
  input  logic [PAIR_W-1:0]     s_axis7_tdata,
  input  logic                  s_axis7_tvalid,

  output logic [PAIR_W-1:0]     dac0_data,
  output logic                  dac0_valid,
  output logic [PAIR_W-1:0]     dac1_data,
  output logic                  dac1_valid,
  output logic [PAIR_W-1:0]     dac2_data,
  output logic                  dac2_valid,
  output logic [PAIR_W-1:0]     dac3_data,
  output logic                  dac3_valid,
  output logic [PAIR_W-1:0]     dac4_data,
  output logic                  dac4_valid,
  output logic [PAIR_W-1:0]     dac5_data,
  output logic                  dac5_valid,
  output logic [PAIR_W-1:0]     dac6_data,
  output logic                  dac6_valid,
  output logic [PAIR_W-1:0]     dac7_data,
  output logic                  dac7_valid,

  input  logic [PROFILE_AW-1:0] prof_index,
  input  logic [CHANNELS-1:0]   prof_mask,
  input  logic                  prof_strobe,

  input  logic [RING_W-1:0]     ring_in_data,
  input  logic                  ring_in_valid,
  output logic [RING_W-1:0]     ring_out_data,
  output logic                  ring_out_valid,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets
  logic                top_dsp_n;
  logic                top_ring_n;
  logic                top_cross_ring_n;
  logic [CHANNELS-1:0] channel_dsp_n;
  logic [CHANNELS-1:0] channel_ring_n;
  logic [CHANNELS-1:0] channel_cross_dsp_n;
  logic [CHANNELS-1:0] channel_cross_ring_n;

  iqe_reset_dist u_reset (
    .clk_dsp             (clk_dsp),
    .clk_ring            (clk_ring),
    .rst_dsp_n           (rst_dsp_n),
    .rst_ring_n          (rst_ring_n),
    .top_dsp_n           (top_dsp_n),
    .top_ring_n          (top_ring_n),
    .top_cross_ring_n    (top_cross_ring_n),
    .channel_dsp_n       (channel_dsp_n),
    .channel_ring_n      (channel_ring_n),
    .channel_cross_dsp_n (channel_cross_dsp_n),
    .channel_cross_ring_n(channel_cross_ring_n)
  );

  // ring master
  // ring_data[c] enters channel c, and ring_data[CHANNELS] leaves the last one
  logic [CHANNELS:0][RING_W-1:0] ring_data;
  logic [CHANNELS:0]             ring_valid;
  logic                          take;
  logic [31:0]                   offset;
  logic [3:0]                    shape;
  logic [2:0]                    gain;
  logic                          noise;

  iqe_ring_master u_ring_master (
    .clk_ring        (clk_ring),
    .rst_ring_n      (top_ring_n),
    .rst_cross_ring_n(top_cross_ring_n),
    .clk_dsp         (clk_dsp),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .node_out_data   (ring_data[0]),
    .node_out_valid  (ring_valid[0]),
    .chain_in_data   (ring_data[CHANNELS]),
    .chain_in_valid  (ring_valid[CHANNELS]),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .take            (take),
    .offset          (offset),
    .shape           (shape),
    .gain            (gain),
    .noise           (noise)
  );

  // phase-noise generator and broadcast
  logic [ANGLE_W-1:0]                 cos0;
  logic [ANGLE_W-1:0]                 sin0;
  logic [ANGLE_W-1:0]                 cos1;
  logic [ANGLE_W-1:0]                 sin1;
  logic [CHANNELS-1:0][4*ANGLE_W-1:0] channel_angle;

  iqe_pn_gen u_pn_gen (
    .clk_dsp    (clk_dsp),
    .rst_dsp_n  (top_dsp_n),
    .take       (take),
    .ring_offset(offset),
    .ring_shape (shape),
    .ring_gain  (gain),
    .ring_noise (noise),
    .cos0       (cos0),
    .sin0       (sin0),
    .cos1       (cos1),
    .sin1       (sin1)
  );

  iqe_broadcast u_broadcast (
    .clk_dsp      (clk_dsp),
    .angle        ({sin1, cos1, sin0, cos0}),
    .channel_angle(channel_angle)
  );

  // channel slices
  logic [CHANNELS-1:0][PAIR_W-1:0]     in_tdata;
  logic [CHANNELS-1:0]                 in_tvalid;
  logic [CHANNELS-1:0][PAIR_W-1:0]     out_tdata;
  logic [CHANNELS-1:0]                 out_tvalid;
  logic [CHANNELS-1:0][PROFILE_AW-1:0] load_index;
  logic [CHANNELS-1:0]                 load;

  // channel 0
  iqe_in_pipe u_in_pipe_0 (
    .clk_dsp  (clk_dsp),
    .rst_dsp_n(top_dsp_n),
    .s_tdata  (s_axis0_tdata),
    .s_tvalid (s_axis0_tvalid),
    .in_tdata (in_tdata[0]),
    .in_tvalid(in_tvalid[0])
  );

  iqe_load_pipe u_load_pipe_0 (
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (top_dsp_n),
    .prof_strobe  (prof_strobe),
    .prof_select  (prof_mask[0]),
    .prof_index_in(prof_index),
    .prof_load    (load[0]),
    .prof_index   (load_index[0])
  );

  iqe_channel u_channel_0 (
    .clk_dsp         (clk_dsp),
    .clk_ring        (clk_ring),
    .rst_dsp_n       (channel_dsp_n[0]),
    .rst_ring_n      (channel_ring_n[0]),
    .rst_cross_dsp_n (channel_cross_dsp_n[0]),
    .rst_cross_ring_n(channel_cross_ring_n[0]),
    .in_tdata        (in_tdata[0]),
    .in_tvalid       (in_tvalid[0]),
    .out_tdata       (out_tdata[0]),
    .out_tvalid      (out_tvalid[0]),
    .pn_cos0         (channel_angle[0][ANGLE_W-1:0]),
    .pn_sin0         (channel_angle[0][2*ANGLE_W-1:ANGLE_W]),
    .pn_cos1         (channel_angle[0][3*ANGLE_W-1:2*ANGLE_W]),
    .pn_sin1         (channel_angle[0][4*ANGLE_W-1:3*ANGLE_W]),
    .prof_index      (load_index[0]),
    .prof_load       (load[0]),
    .ring_in_data    (ring_data[0]),
    .ring_in_valid   (ring_valid[0]),
    .ring_out_data   (ring_data[1]),
    .ring_out_valid  (ring_valid[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  iqe_out_pipe u_out_pipe_0 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (top_dsp_n),
    .out_tdata (out_tdata[0]),
    .out_tvalid(out_tvalid[0]),
    .dac_data  (dac0_data),
    .dac_valid (dac0_valid)
  );

  // channel 1
  iqe_in_pipe u_in_pipe_1 (
    .clk_dsp  (clk_dsp),
    .rst_dsp_n(top_dsp_n),
    .s_tdata  (s_axis1_tdata),
    .s_tvalid (s_axis1_tvalid),
    .in_tdata (in_tdata[1]),
    .in_tvalid(in_tvalid[1])
  );

  iqe_load_pipe u_load_pipe_1 (
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (top_dsp_n),
    .prof_strobe  (prof_strobe),
    .prof_select  (prof_mask[1]),
    .prof_index_in(prof_index),
    .prof_load    (load[1]),
    .prof_index   (load_index[1])
  );

  iqe_channel u_channel_1 (
    .clk_dsp         (clk_dsp),
    .clk_ring        (clk_ring),
    .rst_dsp_n       (channel_dsp_n[1]),
    .rst_ring_n      (channel_ring_n[1]),
    .rst_cross_dsp_n (channel_cross_dsp_n[1]),
    .rst_cross_ring_n(channel_cross_ring_n[1]),
    .in_tdata        (in_tdata[1]),
    .in_tvalid       (in_tvalid[1]),
    .out_tdata       (out_tdata[1]),
    .out_tvalid      (out_tvalid[1]),
    .pn_cos0         (channel_angle[1][ANGLE_W-1:0]),
    .pn_sin0         (channel_angle[1][2*ANGLE_W-1:ANGLE_W]),
    .pn_cos1         (channel_angle[1][3*ANGLE_W-1:2*ANGLE_W]),
    .pn_sin1         (channel_angle[1][4*ANGLE_W-1:3*ANGLE_W]),
    .prof_index      (load_index[1]),
    .prof_load       (load[1]),
    .ring_in_data    (ring_data[1]),
    .ring_in_valid   (ring_valid[1]),
    .ring_out_data   (ring_data[2]),
    .ring_out_valid  (ring_valid[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  iqe_out_pipe u_out_pipe_1 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (top_dsp_n),
    .out_tdata (out_tdata[1]),
    .out_tvalid(out_tvalid[1]),
    .dac_data  (dac1_data),
    .dac_valid (dac1_valid)
  );

  // channel 2
  iqe_in_pipe u_in_pipe_2 (
    .clk_dsp  (clk_dsp),
    .rst_dsp_n(top_dsp_n),
    .s_tdata  (s_axis2_tdata),
    .s_tvalid (s_axis2_tvalid),
    .in_tdata (in_tdata[2]),
    .in_tvalid(in_tvalid[2])
  );

  iqe_load_pipe u_load_pipe_2 (
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (top_dsp_n),
    .prof_strobe  (prof_strobe),
    .prof_select  (prof_mask[2]),
    .prof_index_in(prof_index),
    .prof_load    (load[2]),
    .prof_index   (load_index[2])
  );

  iqe_channel u_channel_2 (
    .clk_dsp         (clk_dsp),
    .clk_ring        (clk_ring),
    .rst_dsp_n       (channel_dsp_n[2]),
    .rst_ring_n      (channel_ring_n[2]),
    .rst_cross_dsp_n (channel_cross_dsp_n[2]),
    .rst_cross_ring_n(channel_cross_ring_n[2]),
    .in_tdata        (in_tdata[2]),
    .in_tvalid       (in_tvalid[2]),
    .out_tdata       (out_tdata[2]),
    .out_tvalid      (out_tvalid[2]),
    .pn_cos0         (channel_angle[2][ANGLE_W-1:0]),
    .pn_sin0         (channel_angle[2][2*ANGLE_W-1:ANGLE_W]),
    .pn_cos1         (channel_angle[2][3*ANGLE_W-1:2*ANGLE_W]),
    .pn_sin1         (channel_angle[2][4*ANGLE_W-1:3*ANGLE_W]),
    .prof_index      (load_index[2]),
    .prof_load       (load[2]),
    .ring_in_data    (ring_data[2]),
    .ring_in_valid   (ring_valid[2]),
    .ring_out_data   (ring_data[3]),
    .ring_out_valid  (ring_valid[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  iqe_out_pipe u_out_pipe_2 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (top_dsp_n),
    .out_tdata (out_tdata[2]),
    .out_tvalid(out_tvalid[2]),
    .dac_data  (dac2_data),
    .dac_valid (dac2_valid)
  );

  // channel 3
  iqe_in_pipe u_in_pipe_3 (
    .clk_dsp  (clk_dsp),
    .rst_dsp_n(top_dsp_n),
    .s_tdata  (s_axis3_tdata),
    .s_tvalid (s_axis3_tvalid),
    .in_tdata (in_tdata[3]),
    .in_tvalid(in_tvalid[3])
  );

  iqe_load_pipe u_load_pipe_3 (
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (top_dsp_n),
    .prof_strobe  (prof_strobe),
    .prof_select  (prof_mask[3]),
    .prof_index_in(prof_index),
    .prof_load    (load[3]),
    .prof_index   (load_index[3])
  );

  iqe_channel u_channel_3 (
    .clk_dsp         (clk_dsp),
    .clk_ring        (clk_ring),
    .rst_dsp_n       (channel_dsp_n[3]),
    .rst_ring_n      (channel_ring_n[3]),
    .rst_cross_dsp_n (channel_cross_dsp_n[3]),
    .rst_cross_ring_n(channel_cross_ring_n[3]),
    .in_tdata        (in_tdata[3]),
    .in_tvalid       (in_tvalid[3]),
    .out_tdata       (out_tdata[3]),
    .out_tvalid      (out_tvalid[3]),
    .pn_cos0         (channel_angle[3][ANGLE_W-1:0]),
    .pn_sin0         (channel_angle[3][2*ANGLE_W-1:ANGLE_W]),
    .pn_cos1         (channel_angle[3][3*ANGLE_W-1:2*ANGLE_W]),
    .pn_sin1         (channel_angle[3][4*ANGLE_W-1:3*ANGLE_W]),
    .prof_index      (load_index[3]),
    .prof_load       (load[3]),
    .ring_in_data    (ring_data[3]),
    .ring_in_valid   (ring_valid[3]),
    .ring_out_data   (ring_data[4]),
    .ring_out_valid  (ring_valid[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  iqe_out_pipe u_out_pipe_3 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (top_dsp_n),
    .out_tdata (out_tdata[3]),
    .out_tvalid(out_tvalid[3]),
    .dac_data  (dac3_data),
    .dac_valid (dac3_valid)
  );

  // channel 4
  iqe_in_pipe u_in_pipe_4 (
    .clk_dsp  (clk_dsp),
    .rst_dsp_n(top_dsp_n),
    .s_tdata  (s_axis4_tdata),
    .s_tvalid (s_axis4_tvalid),
    .in_tdata (in_tdata[4]),
    .in_tvalid(in_tvalid[4])
  );

  iqe_load_pipe u_load_pipe_4 (
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (top_dsp_n),
    .prof_strobe  (prof_strobe),
    .prof_select  (prof_mask[4]),
    .prof_index_in(prof_index),
    .prof_load    (load[4]),
    .prof_index   (load_index[4])
  );

  iqe_channel u_channel_4 (
    .clk_dsp         (clk_dsp),
    .clk_ring        (clk_ring),
    .rst_dsp_n       (channel_dsp_n[4]),
    .rst_ring_n      (channel_ring_n[4]),
    .rst_cross_dsp_n (channel_cross_dsp_n[4]),
    .rst_cross_ring_n(channel_cross_ring_n[4]),
    .in_tdata        (in_tdata[4]),
    .in_tvalid       (in_tvalid[4]),
    .out_tdata       (out_tdata[4]),
    .out_tvalid      (out_tvalid[4]),
    .pn_cos0         (channel_angle[4][ANGLE_W-1:0]),
    .pn_sin0         (channel_angle[4][2*ANGLE_W-1:ANGLE_W]),
    .pn_cos1         (channel_angle[4][3*ANGLE_W-1:2*ANGLE_W]),
    .pn_sin1         (channel_angle[4][4*ANGLE_W-1:3*ANGLE_W]),
    .prof_index      (load_index[4]),
    .prof_load       (load[4]),
    .ring_in_data    (ring_data[4]),
    .ring_in_valid   (ring_valid[4]),
    .ring_out_data   (ring_data[5]),
    .ring_out_valid  (ring_valid[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  iqe_out_pipe u_out_pipe_4 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (top_dsp_n),
    .out_tdata (out_tdata[4]),
    .out_tvalid(out_tvalid[4]),
    .dac_data  (dac4_data),
    .dac_valid (dac4_valid)
  );

  // channel 5
  iqe_in_pipe u_in_pipe_5 (
    .clk_dsp  (clk_dsp),
    .rst_dsp_n(top_dsp_n),
    .s_tdata  (s_axis5_tdata),
    .s_tvalid (s_axis5_tvalid),
    .in_tdata (in_tdata[5]),
    .in_tvalid(in_tvalid[5])
  );

  iqe_load_pipe u_load_pipe_5 (
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (top_dsp_n),
    .prof_strobe  (prof_strobe),
    .prof_select  (prof_mask[5]),
    .prof_index_in(prof_index),
    .prof_load    (load[5]),
    .prof_index   (load_index[5])
  );

  iqe_channel u_channel_5 (
    .clk_dsp         (clk_dsp),
    .clk_ring        (clk_ring),
    .rst_dsp_n       (channel_dsp_n[5]),
    .rst_ring_n      (channel_ring_n[5]),
    .rst_cross_dsp_n (channel_cross_dsp_n[5]),
    .rst_cross_ring_n(channel_cross_ring_n[5]),
    .in_tdata        (in_tdata[5]),
    .in_tvalid       (in_tvalid[5]),
    .out_tdata       (out_tdata[5]),
    .out_tvalid      (out_tvalid[5]),
    .pn_cos0         (channel_angle[5][ANGLE_W-1:0]),
    .pn_sin0         (channel_angle[5][2*ANGLE_W-1:ANGLE_W]),
    .pn_cos1         (channel_angle[5][3*ANGLE_W-1:2*ANGLE_W]),
    .pn_sin1         (channel_angle[5][4*ANGLE_W-1:3*ANGLE_W]),
    .prof_index      (load_index[5]),
    .prof_load       (load[5]),
    .ring_in_data    (ring_data[5]),
    .ring_in_valid   (ring_valid[5]),
    .ring_out_data   (ring_data[6]),
    .ring_out_valid  (ring_valid[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  iqe_out_pipe u_out_pipe_5 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (top_dsp_n),
    .out_tdata (out_tdata[5]),
    .out_tvalid(out_tvalid[5]),
    .dac_data  (dac5_data),
    .dac_valid (dac5_valid)
  );

  // channel 6
  iqe_in_pipe u_in_pipe_6 (
    .clk_dsp  (clk_dsp),
    .rst_dsp_n(top_dsp_n),
    .s_tdata  (s_axis6_tdata),
    .s_tvalid (s_axis6_tvalid),
    .in_tdata (in_tdata[6]),
    .in_tvalid(in_tvalid[6])
  );

  iqe_load_pipe u_load_pipe_6 (
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (top_dsp_n),
    .prof_strobe  (prof_strobe),
    .prof_select  (prof_mask[6]),
    .prof_index_in(prof_index),
    .prof_load    (load[6]),
    .prof_index   (load_index[6])
  );

  iqe_channel u_channel_6 (
    .clk_dsp         (clk_dsp),
    .clk_ring        (clk_ring),
    .rst_dsp_n       (channel_dsp_n[6]),
    .rst_ring_n      (channel_ring_n[6]),
    .rst_cross_dsp_n (channel_cross_dsp_n[6]),
    .rst_cross_ring_n(channel_cross_ring_n[6]),
    .in_tdata        (in_tdata[6]),
    .in_tvalid       (in_tvalid[6]),
    .out_tdata       (out_tdata[6]),
    .out_tvalid      (out_tvalid[6]),
    .pn_cos0         (channel_angle[6][ANGLE_W-1:0]),
    .pn_sin0         (channel_angle[6][2*ANGLE_W-1:ANGLE_W]),
    .pn_cos1         (channel_angle[6][3*ANGLE_W-1:2*ANGLE_W]),
    .pn_sin1         (channel_angle[6][4*ANGLE_W-1:3*ANGLE_W]),
    .prof_index      (load_index[6]),
    .prof_load       (load[6]),
    .ring_in_data    (ring_data[6]),
    .ring_in_valid   (ring_valid[6]),
    .ring_out_data   (ring_data[7]),
    .ring_out_valid  (ring_valid[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  iqe_out_pipe u_out_pipe_6 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (top_dsp_n),
    .out_tdata (out_tdata[6]),
    .out_tvalid(out_tvalid[6]),
    .dac_data  (dac6_data),
    .dac_valid (dac6_valid)
  );

  // channel 7
  iqe_in_pipe u_in_pipe_7 (
    .clk_dsp  (clk_dsp),
    .rst_dsp_n(top_dsp_n),
    .s_tdata  (s_axis7_tdata),
    .s_tvalid (s_axis7_tvalid),
    .in_tdata (in_tdata[7]),
    .in_tvalid(in_tvalid[7])
  );

  iqe_load_pipe u_load_pipe_7 (
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (top_dsp_n),
    .prof_strobe  (prof_strobe),
    .prof_select  (prof_mask[7]),
    .prof_index_in(prof_index),
    .prof_load    (load[7]),
    .prof_index   (load_index[7])
  );

  iqe_channel u_channel_7 (
    .clk_dsp         (clk_dsp),
    .clk_ring        (clk_ring),
    .rst_dsp_n       (channel_dsp_n[7]),
    .rst_ring_n      (channel_ring_n[7]),
    .rst_cross_dsp_n (channel_cross_dsp_n[7]),
    .rst_cross_ring_n(channel_cross_ring_n[7]),
    .in_tdata        (in_tdata[7]),
    .in_tvalid       (in_tvalid[7]),
    .out_tdata       (out_tdata[7]),
    .out_tvalid      (out_tvalid[7]),
    .pn_cos0         (channel_angle[7][ANGLE_W-1:0]),
    .pn_sin0         (channel_angle[7][2*ANGLE_W-1:ANGLE_W]),
    .pn_cos1         (channel_angle[7][3*ANGLE_W-1:2*ANGLE_W]),
    .pn_sin1         (channel_angle[7][4*ANGLE_W-1:3*ANGLE_W]),
    .prof_index      (load_index[7]),
    .prof_load       (load[7]),
    .ring_in_data    (ring_data[7]),
    .ring_in_valid   (ring_valid[7]),
    .ring_out_data   (ring_data[8]),
    .ring_out_valid  (ring_valid[8]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  iqe_out_pipe u_out_pipe_7 (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (top_dsp_n),
    .out_tdata (out_tdata[7]),
    .out_tvalid(out_tvalid[7]),
    .dac_data  (dac7_data),
    .dac_valid (dac7_valid)
  );

  // The top's own chains are stitched in layout, so their outputs are tied
  // low here and scan_in[TOP_CHAINS-1:CHANNELS*CHANNEL_CHAINS] is left open.
  assign scan_out[TOP_CHAINS-1:CHANNELS*CHANNEL_CHAINS] = '0;

endmodule
