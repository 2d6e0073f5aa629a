// Fibonacci LFSR, twelve new bits per clock
module iqe_lfsr #(
  parameter int LENGTH = 31,
  parameter int TAP = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] word
);

  logic [LENGTH-1:0] state;
  logic [11:0] reversed;

  // both taps reach back at least twelve bits, so each new bit is one XOR
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      word[k] = state[LENGTH-1-k] ^ state[TAP-1-k];
      reversed[11-k] = word[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '1;
    end else begin
      state <= {state[LENGTH-13:0], reversed};
    end
  end

endmodule
