// Toggle handshake that moves register contents from clk_ring to clk_dsp.
// The data stays in clk_ring registers that the owner holds still while busy
// is high; the clk_dsp side copies it when take is high, and answers with ack,
// either at once or after it has used the data.
module iqe_xfer (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic start,
  input  logic resend,
  output logic busy,
  output logic idle,

  input  logic clk_dsp,
  output logic take,
  input  logic ack
);

  logic req;
  logic ack_toggle;
  logic pending;
  logic started;
  logic ack_seen;
  logic in_flight;
  logic fire;
  logic ring_end_up;
  logic req_seen;
  logic req_taken;

  // ring end
  iqe_sync u_sync_ack (
    .clk  (clk_ring),
    .rst_n(rst_ring_n),
    .d    (ack_toggle),
    .q    (ack_seen)
  );

  assign in_flight = req ^ ack_seen;
  assign fire = start | (pending & ~in_flight) | (~started & resend);

  // REQ is cleared one edge after started, so that the clk_dsp end is
  // already in reset when REQ changes and never takes the clearing for a
  // transfer.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      pending <= 1'b0;
      started <= 1'b0;
      if (!started) begin
        req <= 1'b0;
      end
    end else begin
      started <= 1'b1;
      if (fire && !in_flight) begin
        req <= ~req;
        pending <= 1'b0;
      end else if (fire) begin
        pending <= 1'b1;
      end
    end
  end

  assign busy = in_flight | pending;
  assign idle = started & ~busy;

  // The clk_dsp end is reset only once the ring end is, through its started
  // flag. A clk_dsp end that cleared ACK first would let the ring end, still
  // running, take the cleared ACK for the answer to a transfer in flight.
  iqe_sync #(.HAS_RESET(1'b0)) u_sync_started (
    .clk  (clk_dsp),
    .rst_n(1'b1),
    .d    (started),
    .q    (ring_end_up)
  );

  // clk_dsp end
  iqe_sync u_sync_req (
    .clk  (clk_dsp),
    .rst_n(ring_end_up),
    .d    (req),
    .q    (req_seen)
  );

  assign take = req_seen ^ req_taken;

  always_ff @(posedge clk_dsp) begin
    if (!ring_end_up) begin
      req_taken <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      req_taken <= req_seen;
      if (ack) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

endmodule
