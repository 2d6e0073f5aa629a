// Widely linear 2x2 filter, working on both samples of a pair in each cycle.
// Every sample-by-coefficient product is split at the coefficient's top byte
// into a low and a high partial product, which are registered in the first
// stage. The following stages add the low and the high parts of each output
// apart, join them with the rounding offset and saturate the result.
module iqe_wl_filter
  import iqe_pkg::*;
(
  input  logic                     clk,
  input  logic [PAIR_W-1:0]        pair,
  input  logic [PROFILE_W-1:0]     coef_phase0,
  input  logic [PROFILE_W-1:0]     coef_phase1,
  output logic signed [FILT_W-1:0] fi0,
  output logic signed [FILT_W-1:0] fq0,
  output logic signed [FILT_W-1:0] fi1,
  output logic signed [FILT_W-1:0] fq1
);

  // coefficient format
  localparam int COEF_BITS = (TAPS == 2) ? COEF_W : 10;
  localparam int LOW_W = COEF_BITS - 8;
  localparam int ROUND = COEF_FRAC - (COEF_W - COEF_BITS);

  // product order: p = input * TAPS + tap, input 0 is I and 1 is Q
  localparam int PRODUCTS = 2 * TAPS;
  localparam int GROUPS = (PRODUCTS > 4) ? 2 : 1;
  localparam int GROUP_SIZE = PRODUCTS / GROUPS;
  localparam int HISTORY_W = 2 * SAMPLE_W * (TAPS - 1);

  // value ranges
  localparam longint SAMPLE_MIN = -(64'sd1 <<< (SAMPLE_W - 1));
  localparam longint SAMPLE_MAX = (64'sd1 <<< (SAMPLE_W - 1)) - 1;
  localparam longint LOW_MAX = (64'sd1 <<< LOW_W) - 1;
  localparam longint COEF_MIN = -(64'sd1 <<< (COEF_BITS - 1));
  localparam longint COEF_MAX = (64'sd1 <<< (COEF_BITS - 1)) - 1;

  function automatic longint lowest(longint a, longint b, longint c, longint d);
    longint m;
    m = (a < b) ? a : b;
    m = (m < c) ? m : c;
    return (m < d) ? m : d;
  endfunction

  function automatic longint highest(longint a, longint b, longint c, longint d);
    longint m;
    m = (a > b) ? a : b;
    m = (m > c) ? m : c;
    return (m > d) ? m : d;
  endfunction

  function automatic longint product_min(longint c_min, longint c_max);
    return lowest(SAMPLE_MIN * c_min, SAMPLE_MIN * c_max, SAMPLE_MAX * c_min, SAMPLE_MAX * c_max);
  endfunction

  function automatic longint product_max(longint c_min, longint c_max);
    return highest(SAMPLE_MIN * c_min, SAMPLE_MIN * c_max, SAMPLE_MAX * c_min, SAMPLE_MAX * c_max);
  endfunction

  function automatic int width_of(longint low, longint high);
    int w;
    w = 1;
    while (low < -(64'sd1 <<< (w - 1)) || high > (64'sd1 <<< (w - 1)) - 1) begin
      w++;
    end
    return w;
  endfunction

  // register widths
  localparam longint LOW_PP_MIN = product_min(0, LOW_MAX);
  localparam longint LOW_PP_MAX = product_max(0, LOW_MAX);
  localparam longint HIGH_PP_MIN = product_min(-128, 127);
  localparam longint HIGH_PP_MAX = product_max(-128, 127);
  localparam longint SUM_MIN = PRODUCTS * product_min(COEF_MIN, COEF_MAX);
  localparam longint SUM_MAX = PRODUCTS * product_max(COEF_MIN, COEF_MAX);
  localparam longint HALF = 64'sd1 <<< (ROUND - LOW_W - 1);

  localparam int LOW_PP_W = width_of(LOW_PP_MIN, LOW_PP_MAX);
  localparam int HIGH_PP_W = width_of(HIGH_PP_MIN, HIGH_PP_MAX);
  localparam int LOW_GROUP_W = width_of(GROUP_SIZE * LOW_PP_MIN, GROUP_SIZE * LOW_PP_MAX);
  localparam int HIGH_GROUP_W = width_of(GROUP_SIZE * HIGH_PP_MIN, GROUP_SIZE * HIGH_PP_MAX);
  localparam int LOW_SUM_W = width_of(PRODUCTS * LOW_PP_MIN, PRODUCTS * LOW_PP_MAX);
  localparam int HIGH_SUM_W = width_of(PRODUCTS * HIGH_PP_MIN, PRODUCTS * HIGH_PP_MAX);
  localparam int TOTAL_W = width_of((SUM_MIN >>> LOW_W) + HALF, (SUM_MAX >>> LOW_W) + HALF);
  localparam int ROUNDED_W = width_of(((SUM_MIN >>> LOW_W) + HALF) >>> (ROUND - LOW_W),
                                      ((SUM_MAX >>> LOW_W) + HALF) >>> (ROUND - LOW_W));

  // The low sum's bits below the weight of the high part carry nothing into
  // the rounding stage, so the register that feeds it keeps the upper bits only.
  localparam int LOW_DROP = (GROUPS == 1) ? LOW_W : 0;
  localparam int LOW_KEEP_W = LOW_GROUP_W - LOW_DROP;
  localparam int LOW_TOP_W = LOW_SUM_W - LOW_W;

  localparam logic signed [FILT_W-1:0] FILT_MAX = {1'b0, {(FILT_W - 1){1'b1}}};
  localparam logic signed [FILT_W-1:0] FILT_MIN = {1'b1, {(FILT_W - 1){1'b0}}};

  // previous samples and tap window
  logic [HISTORY_W-1:0] history;
  logic [HISTORY_W+PAIR_W-1:0] window;
  logic [PROFILE_W-1:0] coef [2];

  always_ff @(posedge clk) begin
    history <= pair[PAIR_W-1 -: HISTORY_W];
  end

  assign window = {pair, history};
  assign coef[0] = coef_phase0;
  assign coef[1] = coef_phase1;

  // pipeline registers, indexed [sample][output]
  logic signed [LOW_PP_W-1:0] low_pp [2][2][PRODUCTS];
  logic signed [HIGH_PP_W-1:0] high_pp [2][2][PRODUCTS];
  logic signed [LOW_KEEP_W-1:0] low_group [2][2][GROUPS];
  logic signed [HIGH_GROUP_W-1:0] high_group [2][2][GROUPS];
  logic signed [LOW_TOP_W-1:0] low_top [2][2];
  logic signed [HIGH_SUM_W-1:0] high_sum [2][2];
  logic signed [ROUNDED_W-1:0] rounded [2][2];
  logic signed [FILT_W-1:0] result [2][2];

  for (genvar k = 0; k < 2; k++) begin : g_sample
    for (genvar o = 0; o < 2; o++) begin : g_output

      // partial products
      for (genvar p = 0; p < PRODUCTS; p++) begin : g_product
        localparam int TAP = p % TAPS;
        localparam int SOURCE = 2 * (TAPS - 1 + k - TAP) + p / TAPS;
        localparam int INDEX = o * PRODUCTS + p;

        logic signed [SAMPLE_W-1:0] sample;
        logic [COEF_BITS-1:0] weight;

        assign sample = window[SOURCE * SAMPLE_W +: SAMPLE_W];
        assign weight = coef[k][INDEX * COEF_BITS +: COEF_BITS];

        always_ff @(posedge clk) begin
          low_pp[k][o][p] <= sample * $signed({1'b0, weight[LOW_W-1:0]});
          high_pp[k][o][p] <= sample * $signed(weight[COEF_BITS-1:LOW_W]);
        end
      end

      // group sums
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic signed [LOW_GROUP_W-1:0] low_add;
        logic signed [HIGH_GROUP_W-1:0] high_add;

        always_comb begin
          low_add = '0;
          high_add = '0;
          for (int i = 0; i < GROUP_SIZE; i++) begin
            low_add += LOW_GROUP_W'(low_pp[k][o][g * GROUP_SIZE + i]);
            high_add += HIGH_GROUP_W'(high_pp[k][o][g * GROUP_SIZE + i]);
          end
        end

        always_ff @(posedge clk) begin
          low_group[k][o][g] <= LOW_KEEP_W'(low_add >>> LOW_DROP);
          high_group[k][o][g] <= high_add;
        end
      end

      // join the groups where there are two
      if (GROUPS == 2) begin : g_join
        logic signed [LOW_SUM_W-1:0] low_add;

        assign low_add = LOW_SUM_W'(low_group[k][o][0]) + LOW_SUM_W'(low_group[k][o][1]);

        always_ff @(posedge clk) begin
          low_top[k][o] <= LOW_TOP_W'(low_add >>> LOW_W);
          high_sum[k][o] <= HIGH_SUM_W'(high_group[k][o][0]) + HIGH_SUM_W'(high_group[k][o][1]);
        end
      end else begin : g_single
        assign low_top[k][o] = low_group[k][o][0];
        assign high_sum[k][o] = high_group[k][o][0];
      end

      // round
      logic signed [TOTAL_W-1:0] total;

      assign total = TOTAL_W'(high_sum[k][o]) + TOTAL_W'(low_top[k][o]) + TOTAL_W'(HALF);

      always_ff @(posedge clk) begin
        rounded[k][o] <= ROUNDED_W'(total >>> (ROUND - LOW_W));
      end

      // saturate
      always_ff @(posedge clk) begin
        if (rounded[k][o] > ROUNDED_W'(FILT_MAX)) begin
          result[k][o] <= FILT_MAX;
        end else if (rounded[k][o] < ROUNDED_W'(FILT_MIN)) begin
          result[k][o] <= FILT_MIN;
        end else begin
          result[k][o] <= FILT_W'(rounded[k][o]);
        end
      end

    end
  end

  assign fi0 = result[0][0];
  assign fq0 = result[0][1];
  assign fi1 = result[1][0];
  assign fq1 = result[1][1];

endmodule
