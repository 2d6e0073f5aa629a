// Phase-noise generator for the common LO, two samples per clock.
// Eight LFSRs give two centred noise words a cycle, which are scaled by the
// gain shift and shaped by a first-order filter in look-ahead form, so that
// the loop register Y advances by the squared pole each cycle. The frequency
// offset is added to both shaped samples, a 32-bit accumulator turns them into
// the phases of sample 0 and sample 1, and a quarter-wave table gives cos and
// sin of each phase two cycles later.
module iqe_pn_gen
  import iqe_pkg::*;
(
  input  logic               clk_dsp,
  input  logic               rst_dsp_n,

  input  logic               take,
  input  logic [31:0]        ring_offset,
  input  logic [3:0]         ring_shape,
  input  logic [2:0]         ring_gain,
  input  logic               ring_noise,

  output logic [ANGLE_W-1:0] cos0,
  output logic [ANGLE_W-1:0] sin0,
  output logic [ANGLE_W-1:0] cos1,
  output logic [ANGLE_W-1:0] sin1
);

  // quarter-wave table
  localparam int TABLE_W = ANGLE_W - 1;

  // Integer sine series in units of 2**-30, close enough that every entry
  // rounds as the exact value does (the nearest entry to a tie is 6.7e-4 off).
  function automatic logic [TABLE_W-1:0] quarter_sine(input int index);
    longint angle;
    longint square;
    longint term;
    longint sum;
    // pi is 3373259426 in these units
    angle = (64'd3373259426 * longint'(2 * index + 1)) / 1024;
    square = (angle * angle) >>> 30;
    term = angle;
    sum = angle;
    for (int n = 1; n <= 8; n++) begin
      term = ((term * square) >>> 30) / longint'(2 * n * (2 * n + 1));
      if (n % 2 == 1) begin
        sum = sum - term;
      end else begin
        sum = sum + term;
      end
    end
    return TABLE_W'((2047 * sum + (64'd1 << 29)) >>> 30);
  endfunction

  function automatic logic [256*TABLE_W-1:0] quarter_sine_table();
    logic [256*TABLE_W-1:0] table_bits;
    for (int index = 0; index < 256; index++) begin
      table_bits[index*TABLE_W +: TABLE_W] = quarter_sine(index);
    end
    return table_bits;
  endfunction

  localparam logic [256*TABLE_W-1:0] QUARTER_SINE = quarter_sine_table();

  // K is kept one-hot, so every shift by K below is a flat AND-OR select
  function automatic logic [39:0] shift_by_shape(
    input logic signed [39:0] value,
    input logic [15:1]        select,
    input int                 scale,
    input int                 bias
  );
    logic [39:0] result;
    result = '0;
    for (int k = 1; k <= 15; k++) begin
      result = result | ({40{select[k]}} & 40'(value >>> (scale * k + bias)));
    end
    return result;
  endfunction

  function automatic logic round_bit(
    input logic [39:0] value,
    input logic [15:1] select
  );
    logic result;
    result = 1'b0;
    for (int k = 1; k <= 15; k++) begin
      result = result | (select[k] & value[k-1]);
    end
    return result;
  endfunction

  // settings copies
  logic [31:0] offset;
  logic [15:1] shape;
  logic [2:0]  gain;
  logic        noise_enable;
  logic [15:1] shape_decoded;

  always_comb begin
    for (int k = 1; k <= 15; k++) begin
      shape_decoded[k] = (ring_shape == 4'(k));
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      offset <= '0;
      shape <= 15'd1;
      gain <= '0;
      noise_enable <= 1'b0;
    end else if (take) begin
      offset <= ring_offset;
      shape <= shape_decoded;
      gain <= ring_gain;
      noise_enable <= ring_noise;
    end
  end

  // noise sources
  logic [11:0] word [8];

  iqe_lfsr #(.LENGTH(31), .TAP(28)) u_lfsr_0 (.clk(clk_dsp), .rst_n(rst_dsp_n), .word(word[0]));
  iqe_lfsr #(.LENGTH(33), .TAP(20)) u_lfsr_1 (.clk(clk_dsp), .rst_n(rst_dsp_n), .word(word[1]));
  iqe_lfsr #(.LENGTH(35), .TAP(33)) u_lfsr_2 (.clk(clk_dsp), .rst_n(rst_dsp_n), .word(word[2]));
  iqe_lfsr #(.LENGTH(39), .TAP(35)) u_lfsr_3 (.clk(clk_dsp), .rst_n(rst_dsp_n), .word(word[3]));
  iqe_lfsr #(.LENGTH(41), .TAP(38)) u_lfsr_4 (.clk(clk_dsp), .rst_n(rst_dsp_n), .word(word[4]));
  iqe_lfsr #(.LENGTH(47), .TAP(42)) u_lfsr_5 (.clk(clk_dsp), .rst_n(rst_dsp_n), .word(word[5]));
  iqe_lfsr #(.LENGTH(49), .TAP(40)) u_lfsr_6 (.clk(clk_dsp), .rst_n(rst_dsp_n), .word(word[6]));
  iqe_lfsr #(.LENGTH(52), .TAP(49)) u_lfsr_7 (.clk(clk_dsp), .rst_n(rst_dsp_n), .word(word[7]));

  // centred sums
  // Each word is centred as 2w + 1, so half of a sum of four is sum(w) + 2.
  logic [13:0] word_wide [8];
  logic [13:0] half_sum_a;
  logic [13:0] half_sum_b;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      word_wide[j] = {{2{word[j][11]}}, word[j]};
    end
  end

  assign half_sum_a = word_wide[0] + word_wide[1] + word_wide[2] + word_wide[3] + 14'd2;
  assign half_sum_b = word_wide[4] + word_wide[5] + word_wide[6] + word_wide[7] + 14'd2;

  // noise and gain
  // Registers hold only the bits that can differ: |NA| <= 16380 and its LSB
  // is always 0, so |XA| < 2**21 with a zero LSB, and |U| < 2**22.
  logic signed [14:1] na;
  logic signed [14:1] nb;
  logic signed [21:1] xa;
  logic signed [21:1] xb;
  logic signed [21:1] xa3;

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      na <= '0;
      nb <= '0;
      xa <= '0;
      xb <= '0;
      xa3 <= '0;
    end else begin
      na <= noise_enable ? half_sum_a : 14'd0;
      nb <= noise_enable ? half_sum_b : 14'd0;
      xa <= 21'(na) <<< gain;
      xb <= 21'(nb) <<< gain;
      xa3 <= xa;
    end
  end

  // feed-forward term U = XA - rnd(XA, K) + XB
  logic [39:0] xa_wide;
  logic [22:0] xb_wide;
  logic [22:0] xa_cut;
  logic        xa_round;
  logic [22:0] u_next;
  logic [22:0] u;

  assign xa_wide = {{18{xa[21]}}, xa, 1'b0};
  assign xb_wide = {xb[21], xb, 1'b0};
  assign xa_cut = 23'(shift_by_shape(xa_wide, shape, 1, 0));
  assign xa_round = round_bit(xa_wide, shape);
  assign u_next = xa_wide[22:0] + ~xa_cut + xb_wide + 23'(!xa_round);

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      u <= '0;
    end else begin
      u <= u_next;
    end
  end

  // shaping loop
  // Y - (Y >>> K-1) + (Y >>> 2K) + U as two carry-save levels and one
  // carry-propagate add; the +1 of the negation rides in the free carry LSB.
  logic signed [39:0] y;
  logic [39:0] loop_minus;
  logic [39:0] loop_plus;
  logic [39:0] first_sum;
  logic [38:0] first_carry;
  logic [39:0] second_in;
  logic [39:0] second_sum;
  logic [38:0] second_carry;
  logic [39:0] u_wide;

  assign loop_minus = ~shift_by_shape(y, shape, 1, -1);
  assign loop_plus = shift_by_shape(y, shape, 2, 0);
  assign u_wide = {{17{u[22]}}, u};

  assign first_sum = y ^ loop_minus ^ loop_plus;
  assign first_carry = (y[38:0] & loop_minus[38:0])
                     | (y[38:0] & loop_plus[38:0])
                     | (loop_minus[38:0] & loop_plus[38:0]);
  assign second_in = {first_carry, 1'b1};
  assign second_sum = first_sum ^ second_in ^ u_wide;
  assign second_carry = (first_sum[38:0] & second_in[38:0])
                      | (first_sum[38:0] & u_wide[38:0])
                      | (second_in[38:0] & u_wide[38:0]);

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      y <= '0;
    end else begin
      y <= second_sum + {second_carry, 1'b0};
    end
  end

  // sample 0 of the pair, YA = Y - rnd(Y, K) + XA3
  // Only bits 39:7 of YA are kept, since rnd(YA, 8) reads no lower bit.
  logic [32:0] ya;
  logic [39:0] xa3_wide;
  logic [39:0] y_cut;
  logic        y_round;

  assign xa3_wide = {{18{xa3[21]}}, xa3, 1'b0};
  assign y_cut = shift_by_shape(y, shape, 1, 0);
  assign y_round = round_bit(y, shape);

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      ya <= '0;
    end else begin
      ya <= 33'((y + ~y_cut + xa3_wide + 40'(!y_round)) >> 7);
    end
  end

  // offset and phase accumulator
  // Only TH[31:22] is kept, since the table reads no lower bit.
  logic [31:0] da;
  logic [31:0] db;
  logic [31:0] ds;
  logic [31:0] da6;
  logic [31:0] acc;
  logic [9:0]  theta [2];

  always_ff @(posedge clk_dsp) begin
    if (!rst_dsp_n) begin
      da <= '0;
      db <= '0;
      ds <= '0;
      da6 <= '0;
      acc <= '0;
      theta[0] <= '0;
      theta[1] <= '0;
    end else begin
      da <= offset + ya[32:1] + 32'(ya[0]);
      db <= offset + y[39:8] + 32'(y[7]);
      ds <= da + db;
      da6 <= da;
      acc <= acc + ds;
      theta[0] <= acc[31:22];
      theta[1] <= 10'((acc + da6) >> 22);
    end
  end

  // phase to amplitude
  logic [ANGLE_W-1:0] cos_value [2];
  logic [ANGLE_W-1:0] sin_value [2];

  for (genvar p = 0; p < 2; p++) begin : g_convert
    logic [1:0]         q;
    logic [7:0]         cos_index;
    logic [7:0]         sin_index;
    logic [TABLE_W-1:0] cos_magnitude;
    logic [TABLE_W-1:0] sin_magnitude;
    logic [1:0]         quadrant;
    logic [ANGLE_W-1:0] cos_signed;
    logic [ANGLE_W-1:0] sin_signed;

    // odd quadrants read the table forward for cos, even ones for sin
    assign q = theta[p][9:8];
    assign cos_index = theta[p][7:0] ^ {8{~q[0]}};
    assign sin_index = theta[p][7:0] ^ {8{q[0]}};

    always_ff @(posedge clk_dsp) begin
      cos_magnitude <= QUARTER_SINE[cos_index*TABLE_W +: TABLE_W];
      sin_magnitude <= QUARTER_SINE[sin_index*TABLE_W +: TABLE_W];
      quadrant <= q;
    end

    always_ff @(posedge clk_dsp) begin
      if (quadrant[1] ^ quadrant[0]) begin
        cos_signed <= -{1'b0, cos_magnitude};
      end else begin
        cos_signed <= {1'b0, cos_magnitude};
      end
      if (quadrant[1]) begin
        sin_signed <= -{1'b0, sin_magnitude};
      end else begin
        sin_signed <= {1'b0, sin_magnitude};
      end
    end

    assign cos_value[p] = cos_signed;
    assign sin_value[p] = sin_signed;
  end

  assign cos0 = cos_value[0];
  assign sin0 = sin_value[0];
  assign cos1 = cos_value[1];
  assign sin1 = sin_value[1];

endmodule
