// Phase rotator on the filter outputs, with its own angle for each sample of
// the pair. Every product of a filter output and an angle component is split
// at the filter output's top byte into two partial products, which are
// registered, then added with the rounding offset, and the sums are saturated.
module iqe_rotator
  import iqe_pkg::*;
(
  input  logic                      clk,
  input  logic signed [FILT_W-1:0]  fi0,
  input  logic signed [FILT_W-1:0]  fq0,
  input  logic signed [FILT_W-1:0]  fi1,
  input  logic signed [FILT_W-1:0]  fq1,
  input  logic signed [ANGLE_W-1:0] cos0,
  input  logic signed [ANGLE_W-1:0] sin0,
  input  logic signed [ANGLE_W-1:0] cos1,
  input  logic signed [ANGLE_W-1:0] sin1,
  output logic [PAIR_W-1:0]         pair
);

  // operand split and widths
  localparam int LOW_W = FILT_W - 8;
  localparam int LOW_PP_W = ANGLE_W + LOW_W;
  localparam int HIGH_PP_W = ANGLE_W + 8;
  localparam int TOTAL_W = FILT_W + ANGLE_W + 1;
  localparam int ROUNDED_W = TOTAL_W - ANGLE_FRAC;
  localparam logic signed [TOTAL_W-1:0] HALF = TOTAL_W'(1) <<< (ANGLE_FRAC - 1);

  localparam logic signed [SAMPLE_W-1:0] SAMPLE_MAX = {1'b0, {(SAMPLE_W - 1){1'b1}}};
  localparam logic signed [SAMPLE_W-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_W - 1){1'b0}}};

  // operands, indexed [sample][0 = I, 1 = Q] and [sample][0 = cos, 1 = sin]
  logic signed [FILT_W-1:0] filtered [2][2];
  logic signed [ANGLE_W-1:0] angle [2][2];

  assign filtered[0][0] = fi0;
  assign filtered[0][1] = fq0;
  assign filtered[1][0] = fi1;
  assign filtered[1][1] = fq1;
  assign angle[0][0] = cos0;
  assign angle[0][1] = sin0;
  assign angle[1][0] = cos1;
  assign angle[1][1] = sin1;

  // pipeline registers, indexed [sample][filter output][angle component] and
  // [sample][0 = I, 1 = Q]
  logic signed [LOW_PP_W-1:0] low_pp [2][2][2];
  logic signed [HIGH_PP_W-1:0] high_pp [2][2][2];
  logic signed [ROUNDED_W-1:0] rounded [2][2];
  logic signed [SAMPLE_W-1:0] result [2][2];

  for (genvar k = 0; k < 2; k++) begin : g_sample

    // partial products
    for (genvar f = 0; f < 2; f++) begin : g_filtered
      for (genvar a = 0; a < 2; a++) begin : g_angle
        always_ff @(posedge clk) begin
          low_pp[k][f][a] <= angle[k][a] * $signed({1'b0, filtered[k][f][LOW_W-1:0]});
          high_pp[k][f][a] <= angle[k][a] * $signed(filtered[k][f][FILT_W-1:LOW_W]);
        end
      end
    end

    // ri = fi * cos - fq * sin and rq = fi * sin + fq * cos, rounded
    logic signed [TOTAL_W-1:0] ri;
    logic signed [TOTAL_W-1:0] rq;

    assign ri = ((TOTAL_W'(high_pp[k][0][0]) - TOTAL_W'(high_pp[k][1][1])) <<< LOW_W)
              + TOTAL_W'(low_pp[k][0][0]) - TOTAL_W'(low_pp[k][1][1]) + HALF;
    assign rq = ((TOTAL_W'(high_pp[k][0][1]) + TOTAL_W'(high_pp[k][1][0])) <<< LOW_W)
              + TOTAL_W'(low_pp[k][0][1]) + TOTAL_W'(low_pp[k][1][0]) + HALF;

    always_ff @(posedge clk) begin
      rounded[k][0] <= ROUNDED_W'(ri >>> ANGLE_FRAC);
      rounded[k][1] <= ROUNDED_W'(rq >>> ANGLE_FRAC);
    end

    // saturate
    for (genvar o = 0; o < 2; o++) begin : g_output
      always_ff @(posedge clk) begin
        if (rounded[k][o] > ROUNDED_W'(SAMPLE_MAX)) begin
          result[k][o] <= SAMPLE_MAX;
        end else if (rounded[k][o] < ROUNDED_W'(SAMPLE_MIN)) begin
          result[k][o] <= SAMPLE_MIN;
        end else begin
          result[k][o] <= SAMPLE_W'(rounded[k][o]);
        end
      end
    end

  end

  assign pair = {result[1][1], result[1][0], result[0][1], result[0][0]};

endmodule
