// One register stage of the cos/sin broadcast
module iqe_angle_stage
  import iqe_pkg::*;
(
  input  logic                 clk_dsp,
  input  logic [4*ANGLE_W-1:0] angle_in,
  output logic [4*ANGLE_W-1:0] angle_out
);

  always_ff @(posedge clk_dsp) begin
    angle_out <= angle_in;
  end

endmodule
