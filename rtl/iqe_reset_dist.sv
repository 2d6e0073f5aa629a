// Reset synchronizers and one distribution register per destination.
// Each raw reset is synchronized into both clocks, and the cross resets are
// the AND of the two copies, so no logic sits ahead of a synchronizer. Release
// takes one edge more than assertion: the top's logic holds reset values from
// edge e + 3 and computes from edge e + 4.
module iqe_reset_dist
  import iqe_pkg::*;
(
  input  logic                clk_dsp,
  input  logic                clk_ring,
  input  logic                rst_dsp_n,
  input  logic                rst_ring_n,

  output logic                top_dsp_n,
  output logic                top_ring_n,
  output logic                top_cross_ring_n,

  output logic [CHANNELS-1:0] channel_dsp_n,
  output logic [CHANNELS-1:0] channel_ring_n,
  output logic [CHANNELS-1:0] channel_cross_dsp_n,
  output logic [CHANNELS-1:0] channel_cross_ring_n
);

  logic dsp_on_dsp;
  logic ring_on_dsp;
  logic ring_on_ring;
  logic dsp_on_ring;
  logic dsp_on_dsp_late;
  logic ring_on_dsp_late;
  logic ring_on_ring_late;
  logic dsp_on_ring_late;
  logic dsp_release;
  logic cross_dsp_release;
  logic ring_release;
  logic cross_ring_release;

  // synchronizers
  iqe_sync #(.HAS_RESET(1'b0)) u_sync_dsp_on_dsp (
    .clk  (clk_dsp),
    .rst_n(1'b1),
    .d    (rst_dsp_n),
    .q    (dsp_on_dsp)
  );

  iqe_sync #(.HAS_RESET(1'b0)) u_sync_ring_on_dsp (
    .clk  (clk_dsp),
    .rst_n(1'b1),
    .d    (rst_ring_n),
    .q    (ring_on_dsp)
  );

  iqe_sync #(.HAS_RESET(1'b0)) u_sync_ring_on_ring (
    .clk  (clk_ring),
    .rst_n(1'b1),
    .d    (rst_ring_n),
    .q    (ring_on_ring)
  );

  iqe_sync #(.HAS_RESET(1'b0)) u_sync_dsp_on_ring (
    .clk  (clk_ring),
    .rst_n(1'b1),
    .d    (rst_dsp_n),
    .q    (dsp_on_ring)
  );

  // release delay
  always_ff @(posedge clk_dsp) begin
    dsp_on_dsp_late <= dsp_on_dsp;
    ring_on_dsp_late <= ring_on_dsp;
  end

  always_ff @(posedge clk_ring) begin
    ring_on_ring_late <= ring_on_ring;
    dsp_on_ring_late <= dsp_on_ring;
  end

  assign dsp_release = dsp_on_dsp & dsp_on_dsp_late;
  assign cross_dsp_release = dsp_release & ring_on_dsp & ring_on_dsp_late;
  assign ring_release = ring_on_ring & ring_on_ring_late;
  assign cross_ring_release = ring_release & dsp_on_ring & dsp_on_ring_late;

  // clk_dsp distribution
  always_ff @(posedge clk_dsp) begin
    top_dsp_n <= dsp_release;
    channel_dsp_n <= {CHANNELS{dsp_release}};
    channel_cross_dsp_n <= {CHANNELS{cross_dsp_release}};
  end

  // clk_ring distribution
  always_ff @(posedge clk_ring) begin
    top_ring_n <= ring_release;
    top_cross_ring_n <= cross_ring_release;
    channel_ring_n <= {CHANNELS{ring_release}};
    channel_cross_ring_n <= {CHANNELS{cross_ring_release}};
  end

endmodule
