// Two-register synchronizer
module iqe_sync #(
  parameter int WIDTH = 1,
  parameter bit HAS_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage1;
  (* async_reg = "true" *) logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    if (HAS_RESET && !rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
