// Input pipeline of one channel, I1 to I3
module iqe_in_pipe
  import iqe_pkg::*;
(
  input  logic              clk_dsp,
  input  logic              rst_dsp_n,
  input  logic [PAIR_W-1:0] s_tdata,
  input  logic              s_tvalid,
  output logic [PAIR_W-1:0] in_tdata,
  output logic              in_tvalid
);

  logic [PAIR_W-1:0] stage1_data;
  logic [PAIR_W-1:0] stage2_data;
  logic [PAIR_W-1:0] stage3_data;
  logic              stage1_valid;
  logic              stage2_valid;
  logic              stage3_valid;

  always_ff @(posedge clk_dsp) begin
    stage1_data <= s_tdata;
    stage2_data <= stage1_data;
    stage3_data <= stage2_data;
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= s_tvalid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  assign in_tdata = stage3_data;
  assign in_tvalid = stage3_valid;

endmodule
