// Profile strobe of one channel, three stages to match I1 to I3
module iqe_load_pipe
  import iqe_pkg::*;
(
  input  logic                  clk_dsp,
  input  logic                  rst_dsp_n,
  input  logic                  prof_strobe,
  input  logic                  prof_select,
  input  logic [PROFILE_AW-1:0] prof_index_in,
  output logic                  prof_load,
  output logic [PROFILE_AW-1:0] prof_index
);

  logic [PROFILE_AW-1:0] stage1_index;
  logic [PROFILE_AW-1:0] stage2_index;
  logic [PROFILE_AW-1:0] stage3_index;
  logic                  stage1_load;
  logic                  stage2_load;
  logic                  stage3_load;

  always_ff @(posedge clk_dsp) begin
    stage1_index <= prof_index_in;
    stage2_index <= stage1_index;
    stage3_index <= stage2_index;
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      stage1_load <= 1'b0;
      stage2_load <= 1'b0;
      stage3_load <= 1'b0;
    end else begin
      stage1_load <= prof_strobe & prof_select;
      stage2_load <= stage1_load;
      stage3_load <= stage2_load;
    end
  end

  assign prof_load = stage3_load;
  assign prof_index = stage3_index;

endmodule
