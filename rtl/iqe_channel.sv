// Channel partition: input register, delay line, widely linear filter,
// rotator and output register on clk_dsp, and the ring node with its two
// transfers on clk_ring. The data path runs on a gated clock that stays on
// while the channel is enabled and for a flush of zeros after it is disabled.
// The input and output registers and the valid bits run on the free clock.
module iqe_channel
  import iqe_pkg::*;
(
  input  logic                      clk_dsp,
  input  logic                      clk_ring,
  input  logic                      rst_dsp_n,
  input  logic                      rst_ring_n,
  input  logic                      rst_cross_dsp_n,
  input  logic                      rst_cross_ring_n,

  input  logic [PAIR_W-1:0]         in_tdata,
  input  logic                      in_tvalid,
  output logic [PAIR_W-1:0]         out_tdata,
  output logic                      out_tvalid,

  input  logic [ANGLE_W-1:0]        pn_cos0,
  input  logic [ANGLE_W-1:0]        pn_sin0,
  input  logic [ANGLE_W-1:0]        pn_cos1,
  input  logic [ANGLE_W-1:0]        pn_sin1,

  input  logic [PROFILE_AW-1:0]     prof_index,
  input  logic                      prof_load,

  input  logic [RING_W-1:0]         ring_in_data,
  input  logic                      ring_in_valid,
  output logic [RING_W-1:0]         ring_out_data,
  output logic                      ring_out_valid,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [CHANNEL_CHAINS-1:0] scan_in,
  output logic [CHANNEL_CHAINS-1:0] scan_out
);

  localparam int ROTATOR_STAGES = 3;
  localparam int VALID_STAGES = FILTER_STAGES + ROTATOR_STAGES;
  localparam int FLUSH_W = 4;

  logic                     dsp_rst_n;
  logic                     dsp_cross_rst_n;
  logic                     ring_rst_n;
  logic                     ring_cross_rst_n;

  logic                     settings_write;
  logic                     settings_busy;
  logic                     settings_take;
  logic                     commit;
  logic                     profile_pending;
  logic                     profile_idle;
  logic                     profile_take;
  logic                     profile_ack;
  logic [7:0]               ring_delay;
  logic                     ring_enable;
  logic [PROFILE_AW-1:0]    profile_addr;
  logic [PROFILE_W-1:0]     profile_data;

  logic                     settings_clk;
  logic                     enable;
  logic [7:0]               delay;

  logic [FLUSH_W-1:0]       flush_count;
  logic                     path_clk;

  logic                     p1_valid;
  logic [PAIR_W-1:0]        p1_pair;
  logic [WORD_W-1:0]        p4_word;
  logic [PROFILE_W-1:0]     coef_phase0;
  logic [PROFILE_W-1:0]     coef_phase1;
  logic signed [FILT_W-1:0] fi0;
  logic signed [FILT_W-1:0] fq0;
  logic signed [FILT_W-1:0] fi1;
  logic signed [FILT_W-1:0] fq1;
  logic [ANGLE_W-1:0]       cos0;
  logic [ANGLE_W-1:0]       sin0;
  logic [ANGLE_W-1:0]       cos1;
  logic [ANGLE_W-1:0]       sin1;
  logic [PAIR_W-1:0]        rotated;
  logic [VALID_STAGES-1:0]  valid_chain;
  logic                     deliver;

  // boundary registers of the resets
  always_ff @(posedge clk_dsp) begin
    dsp_rst_n <= rst_dsp_n;
    dsp_cross_rst_n <= rst_cross_dsp_n;
  end

  always_ff @(posedge clk_ring) begin
    ring_rst_n <= rst_ring_n;
    ring_cross_rst_n <= rst_cross_ring_n;
  end

  // ring node and transfers
  iqe_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .out_data       (ring_out_data),
    .out_valid      (ring_out_valid),
    .dsp_in_reset   (~ring_cross_rst_n),
    .settings_busy  (settings_busy),
    .profile_idle   (profile_idle),
    .settings_write (settings_write),
    .commit         (commit),
    .profile_pending(profile_pending),
    .delay          (ring_delay),
    .enable         (ring_enable),
    .profile_addr   (profile_addr),
    .profile_data   (profile_data)
  );

  iqe_xfer u_settings_xfer (
    .clk_ring  (clk_ring),
    .rst_ring_n(ring_cross_rst_n),
    .start     (settings_write),
    .resend    (1'b1),
    .busy      (settings_busy),
    .idle      (),
    .clk_dsp   (clk_dsp),
    .take      (settings_take),
    .ack       (settings_take)
  );

  iqe_xfer u_profile_xfer (
    .clk_ring  (clk_ring),
    .rst_ring_n(ring_cross_rst_n),
    .start     (commit),
    .resend    (profile_pending),
    .busy      (),
    .idle      (profile_idle),
    .clk_dsp   (clk_dsp),
    .take      (profile_take),
    .ack       (profile_ack)
  );

  // clk_dsp copies of the settings
  iqe_clock_gate u_settings_gate (
    .clk      (clk_dsp),
    .enable   (settings_take | ~dsp_rst_n),
    .scan_en  (scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!dsp_rst_n) begin
      enable <= 1'b0;
      delay <= '0;
    end else begin
      enable <= ring_enable;
      delay <= ring_delay;
    end
  end

  // P1
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= enable & in_tvalid;
    end
  end

  always_ff @(posedge clk_dsp) begin
    p1_pair <= (enable & in_tvalid) ? in_tdata : '0;
  end

  // data path clock
  // After EN falls the gate passes 15 more edges and closes at the 16th. At
  // TAPS = 3 the zeros from P1 have reached P11 by the 13th, so the path
  // always stops with zeros in every register.
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      flush_count <= '0;
    end else if (enable) begin
      flush_count <= '1;
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  iqe_clock_gate u_path_gate (
    .clk      (clk_dsp),
    .enable   (enable | (flush_count != '0) | ~dsp_rst_n),
    .scan_en  (scan_en),
    .gated_clk(path_clk)
  );

  // P2 to P4
  iqe_delay_line u_delay_line (
    .clk      (path_clk),
    .rst_n    (dsp_rst_n),
    .test_mode(test_mode),
    .enable   (enable),
    .delay    (delay),
    .word_in  ({p1_valid, p1_pair}),
    .word_out (p4_word)
  );

  // coefficients
  iqe_profile_store u_profile_store (
    .clk        (clk_dsp),
    .rst_n      (dsp_rst_n),
    .rst_cross_n(dsp_cross_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .prof_load  (prof_load),
    .prof_index (prof_index),
    .wr_take    (profile_take),
    .wr_addr    (profile_addr),
    .wr_data    (profile_data),
    .wr_ack     (profile_ack),
    .coef_phase0(coef_phase0),
    .coef_phase1(coef_phase1)
  );

  // P5 to P8
  iqe_wl_filter u_filter (
    .clk        (path_clk),
    .pair       (p4_word[PAIR_W-1:0]),
    .coef_phase0(coef_phase0),
    .coef_phase1(coef_phase1),
    .fi0        (fi0),
    .fq0        (fq0),
    .fi1        (fi1),
    .fq1        (fq1)
  );

  // angle register
  always_ff @(posedge path_clk) begin
    cos0 <= pn_cos0;
    sin0 <= pn_sin0;
    cos1 <= pn_cos1;
    sin1 <= pn_sin1;
  end

  // P9 to P11
  iqe_rotator u_rotator (
    .clk (path_clk),
    .fi0 (fi0),
    .fq0 (fq0),
    .fi1 (fi1),
    .fq1 (fq1),
    .cos0(cos0),
    .sin0(sin0),
    .cos1(cos1),
    .sin1(sin1),
    .pair(rotated)
  );

  // valid bits of P5 to P11
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n || !enable) begin
      valid_chain <= '0;
    end else begin
      valid_chain <= {valid_chain[VALID_STAGES-2:0], p4_word[PAIR_W]};
    end
  end

  // P12
  assign deliver = enable & valid_chain[VALID_STAGES-1];

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      out_tvalid <= 1'b0;
      out_tdata <= '0;
    end else begin
      out_tvalid <= deliver;
      out_tdata <= deliver ? rotated : '0;
    end
  end

  // Scan chains are stitched in the layout flow.
  assign scan_out = '0;

endmodule
