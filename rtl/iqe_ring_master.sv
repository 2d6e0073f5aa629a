// Node 0 of the register ring, which holds the phase-noise settings.
// It acts on the host's bytes as it registers them, like a channel node, and
// sends OFF, K, G and NE to clk_dsp whenever FREQ3, SHAPE, GAIN or NOISE is
// written and after every reset of the crossing. It also owns the register
// that drives ring_out from the last channel.
module iqe_ring_master
  import iqe_pkg::*;
(
  input  logic              clk_ring,
  input  logic              rst_ring_n,
  input  logic              rst_cross_ring_n,
  input  logic              clk_dsp,

  input  logic [RING_W-1:0] ring_in_data,
  input  logic              ring_in_valid,
  output logic [RING_W-1:0] node_out_data,
  output logic              node_out_valid,
  input  logic [RING_W-1:0] chain_in_data,
  input  logic              chain_in_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic              ring_out_valid,

  output logic              take,
  output logic [31:0]       offset,
  output logic [3:0]        shape,
  output logic [2:0]        gain,
  output logic              noise
);

  // frame fields
  logic [1:0] count;
  logic       target;
  logic       read;
  logic       hit;
  logic [2:0] index;
  logic       header_done;
  logic [3:0] header_hop;

  assign header_done = ring_in_data[4];
  assign header_hop = ring_in_data[3:0];

  // registers
  logic [7:0]  freq0;
  logic [7:0]  freq1;
  logic [7:0]  freq2;
  logic [7:0]  freq3;
  logic [23:0] offset_low;
  logic        xfer_busy;
  logic        dsp_in_reset;
  logic [7:0]  read_value;
  logic        write_strobe;
  logic        settings_write;

  assign dsp_in_reset = ~rst_cross_ring_n;

  always_comb begin
    case (index)
      3'd0: read_value = freq0;
      3'd1: read_value = freq1;
      3'd2: read_value = freq2;
      3'd3: read_value = freq3;
      3'd4: read_value = {4'd0, shape};
      3'd5: read_value = {5'd0, gain};
      3'd6: read_value = {7'd0, noise};
      default: read_value = {5'd0, xfer_busy, dsp_in_reset, 1'b0};
    endcase
  end

  assign write_strobe = ring_in_valid & (count == 2'd2) & hit & ~read;
  assign settings_write = write_strobe & (index >= 3'd3) & (index <= 3'd6);

  // byte edits
  logic [RING_W-1:0] node_next;

  always_comb begin
    node_next = ring_in_data;
    case (count)
      2'd0: begin
        if (!header_done && header_hop == 4'd0) begin
          node_next[4] = 1'b1;
        end else if (!header_done) begin
          node_next[3:0] = header_hop - 4'd1;
        end
      end
      2'd2: begin
        if (target && read) begin
          node_next = hit ? read_value : 8'd0;
        end
      end
      2'd3: begin
        if (target) begin
          node_next[0] = 1'b1;
        end
      end
      default: ;
    endcase
  end

  // node stage
  // Data is cleared with valid, so an idle ring carries zero bytes.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      node_out_data <= '0;
      node_out_valid <= 1'b0;
      count <= '0;
      target <= 1'b0;
      read <= 1'b0;
      hit <= 1'b0;
      index <= '0;
    end else begin
      node_out_data <= ring_in_valid ? node_next : 8'd0;
      node_out_valid <= ring_in_valid;
      count <= ring_in_valid ? count + 2'd1 : 2'd0;
      if (ring_in_valid && count == 2'd0) begin
        target <= !header_done && header_hop == 4'd0;
        read <= ring_in_data[7];
      end
      if (ring_in_valid && count == 2'd1) begin
        hit <= target && ring_in_data[7:3] == 5'd0;
        index <= ring_in_data[2:0];
      end
    end
  end

  // FREQ0 to FREQ2 only stage the offset, which moves with the FREQ3 write
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      freq0 <= '0;
      freq1 <= '0;
      freq2 <= '0;
      freq3 <= '0;
      offset_low <= '0;
      shape <= 4'd1;
      gain <= '0;
      noise <= 1'b0;
    end else if (write_strobe) begin
      case (index)
        3'd0: freq0 <= ring_in_data;
        3'd1: freq1 <= ring_in_data;
        3'd2: freq2 <= ring_in_data;
        3'd3: begin
          freq3 <= ring_in_data;
          offset_low <= {freq2, freq1, freq0};
        end
        3'd4: shape <= (ring_in_data[3:0] == 4'd0) ? 4'd1 : ring_in_data[3:0];
        3'd5: gain <= ring_in_data[2:0];
        3'd6: noise <= ring_in_data[0];
        default: ;
      endcase
    end
  end

  assign offset = {freq3, offset_low};

  // settings transfer
  iqe_xfer u_xfer (
    .clk_ring  (clk_ring),
    .rst_ring_n(rst_cross_ring_n),
    .start     (settings_write),
    .resend    (1'b1),
    .busy      (xfer_busy),
    .idle      (),
    .clk_dsp   (clk_dsp),
    .take      (take),
    .ack       (take)
  );

  // ring_out port register
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= chain_in_valid ? chain_in_data : 8'd0;
      ring_out_valid <= chain_in_valid;
    end
  end

endmodule
