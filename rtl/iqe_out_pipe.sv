// Output pipeline of one channel, O1 to O3
module iqe_out_pipe
  import iqe_pkg::*;
(
  input  logic              clk_dsp,
  input  logic              rst_dsp_n,
  input  logic [PAIR_W-1:0] out_tdata,
  input  logic              out_tvalid,
  output logic [PAIR_W-1:0] dac_data,
  output logic              dac_valid
);

  logic [PAIR_W-1:0] stage1_data;
  logic [PAIR_W-1:0] stage2_data;
  logic [PAIR_W-1:0] stage3_data;
  logic              stage1_valid;
  logic              stage2_valid;
  logic              stage3_valid;

  // The data registers are reset too: the partition enters reset one edge
  // after the top, and the DAC must not see data with valid low.
  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      stage1_data <= '0;
      stage2_data <= '0;
      stage3_data <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_data <= out_tdata;
      stage2_data <= stage1_data;
      stage3_data <= stage2_data;
      stage1_valid <= out_tvalid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  assign dac_data = stage3_data;
  assign dac_valid = stage3_valid;

endmodule
