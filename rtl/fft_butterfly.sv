// Radix-2 butterfly with a three-multiplier complex product, also used for windowing and magnitudes.
module fft_butterfly (
  input  logic        clk,
  input  logic        load,             // windowing two capture samples
  input  logic        square,           // last stage: magnitude of X, Y = D
  input  logic [1:0]  shift,            // with word
  input  logic [63:0] word,             // {b, a}, each {im, re}, from the store
  input  logic        rotate,           // with word: multiply D by -j first
  input  logic [15:0] twiddle_cos,      // C, one cycle after word
  input  logic [16:0] twiddle_diff,     // S - C
  input  logic [16:0] twiddle_sum,      // C + S
  input  logic [31:0] samples,          // {x1, x0}, signed, one cycle after word
  input  logic [31:0] window,           // {w1, w0}, unsigned
  output logic [31:0] x,                // {im, re} of a + b
  output logic [31:0] product,          // {im, re} of D times the twiddle
  output logic [31:0] windowed,         // {xw1, xw0}
  output logic [31:0] difference,       // {im, re} of D, last stage
  output logic [31:0] magnitude         // re^2 + im^2 of a + b, last stage
);

  // The mode inputs apply to the first stage and follow the data through the pipeline.
  // The engine drains the pipeline between the load and each stage.

  // READ REGISTER
  // Y.re = k1 + D.im (S - C), Y.im = k1 - D.re (C + S), k1 = C (D.re + D.im). With rotate,
  // D is first replaced by D * (-j) = D.im - j D.re, so k1 takes D.im - D.re. Either sum is
  // a.im - b.im + t, t = +-(a.re - b.re), written as a.im + ~b.im + (a.re ^ r) + (~b.re ^ r) + 2.
  // The first carry-save step is taken here, where the macro data pass only multiplexers.
  logic signed [15:0] shifted [4];      // a.re, a.im, b.re, b.im
  logic [16:0]        cross_a;
  logic [16:0]        cross_b;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               rotate_p1;
  logic [16:0]        cross_sum;
  logic [16:0]        cross_carry;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      shifted[c] = $signed(word[16 * c +: 16]) >>> shift;
    end
  end

  assign cross_a = 17'(shifted[0]) ^ {17{rotate}};
  assign cross_b = ~17'(shifted[2]) ^ {17{rotate}};

  // One of the two ones of the +2 takes the free bit 0 of the carry vector.
  always_ff @(posedge clk) begin
    a_re <= shifted[0];
    a_im <= shifted[1];
    b_re <= shifted[2];
    b_im <= shifted[3];
    rotate_p1 <= rotate;
    cross_sum <= cross_a ^ cross_b ^ 17'(shifted[1]);
    cross_carry <= {(cross_a[15:0] & cross_b[15:0]) | (cross_a[15:0] & 16'(shifted[1])) | (cross_b[15:0] & 16'(shifted[1])), 1'b1};
  end

  // FIRST STAGE: SUM, DIFFERENCE AND OPERANDS
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] diff_re;
  logic signed [15:0] diff_im;
  logic signed [15:0] neg_re;
  logic signed [15:0] neg_im;
  logic [16:0]        b_im_inverse;
  logic [16:0]        final_sum;
  logic [16:0]        final_carry;
  logic signed [16:0] diff_total;

  // The shift rule keeps every shifted component within +-8192, so 16 bits hold
  // the sums and differences and their negations exactly.
  fft_adder #(.WIDTH(16)) u_sum_re (.first(a_re), .second(b_re), .carry_in(1'b0), .total(sum_re));
  fft_adder #(.WIDTH(16)) u_sum_im (.first(a_im), .second(b_im), .carry_in(1'b0), .total(sum_im));
  fft_adder #(.WIDTH(16)) u_diff_re (.first(a_re), .second(~b_re), .carry_in(1'b1), .total(diff_re));
  fft_adder #(.WIDTH(16)) u_diff_im (.first(a_im), .second(~b_im), .carry_in(1'b1), .total(diff_im));
  fft_adder #(.WIDTH(16)) u_neg_re (.first(b_re), .second(~a_re), .carry_in(1'b1), .total(neg_re));
  fft_adder #(.WIDTH(16)) u_neg_im (.first(b_im), .second(~a_im), .carry_in(1'b1), .total(neg_im));

  assign b_im_inverse = ~17'(b_im);
  assign final_sum = cross_sum ^ cross_carry ^ b_im_inverse;
  assign final_carry = {(cross_sum[15:0] & cross_carry[15:0]) | (cross_sum[15:0] & b_im_inverse[15:0]) | (cross_carry[15:0] & b_im_inverse[15:0]), 1'b0};

  fft_adder #(
    .WIDTH (17)
  ) u_diff_total (
    .first    (final_sum),
    .second   (final_carry),
    .carry_in (1'b1),
    .total    (diff_total)
  );

  logic [31:0]        sum_p1;
  logic               round_p1;
  logic               square_p1;
  logic signed [16:0] k1_a;
  logic signed [16:0] k1_b;
  logic signed [16:0] re_a;
  logic signed [16:0] re_b;
  logic signed [16:0] im_a;
  logic signed [16:0] im_b;

  always_ff @(posedge clk) begin
    sum_p1 <= {sum_im, sum_re};
    round_p1 <= ~load & ~square;
    square_p1 <= square;
    if (load) begin
      k1_a <= 17'd1;
      k1_b <= 17'd32768;
      re_a <= 17'($signed(samples[15:0]));
      re_b <= {1'b0, window[15:0]};
      im_a <= 17'($signed(samples[31:16]));
      im_b <= {1'b0, window[31:16]};
    end else if (square) begin
      k1_a <= 17'(sum_re);
      k1_b <= 17'(sum_re);
      re_a <= 17'(sum_im);
      re_b <= 17'(sum_im);
      im_a <= 17'(diff_re);
      im_b <= 17'(diff_im);
    end else begin
      k1_a <= diff_total;
      k1_b <= 17'($signed(twiddle_cos));
      re_a <= rotate_p1 ? 17'(neg_re) : 17'(diff_im);
      re_b <= twiddle_diff;
      im_a <= rotate_p1 ? 17'(neg_im) : 17'(neg_re);
      im_b <= twiddle_sum;
    end
  end

  // SECOND STAGE: PRODUCTS IN CARRY-SAVE FORM
  logic [31:0] k1_sum;
  logic [31:0] k1_carry;
  logic [31:0] re_sum;
  logic [31:0] re_carry;
  logic [31:0] im_sum;
  logic [31:0] im_carry;

  // k1 enters both parts, so it carries the rounding constant: 2^13 for the butterfly
  // product, none for the magnitude, and 1 x 2^15 from its operands for the window product.
  fft_multiplier u_k1 (
    .multiplicand (k1_a),
    .multiplier   (k1_b),
    .round        (round_p1),
    .sum          (k1_sum),
    .carry        (k1_carry)
  );

  fft_multiplier u_re (
    .multiplicand (re_a),
    .multiplier   (re_b),
    .round        (1'b0),
    .sum          (re_sum),
    .carry        (re_carry)
  );

  fft_multiplier u_im (
    .multiplicand (im_a),
    .multiplier   (im_b),
    .round        (1'b0),
    .sum          (im_sum),
    .carry        (im_carry)
  );

  logic [31:0] sum_p2;
  logic        square_p2;
  logic [31:0] k1_sum_p2;
  logic [31:0] k1_carry_p2;
  logic [31:0] re_sum_p2;
  logic [31:0] re_carry_p2;
  logic [31:0] im_sum_p2;
  logic [31:0] im_carry_p2;

  // In the last stage the imaginary-part multiplier is idle and its register carries D.
  always_ff @(posedge clk) begin
    sum_p2 <= sum_p1;
    square_p2 <= square_p1;
    k1_sum_p2 <= k1_sum;
    k1_carry_p2 <= k1_carry;
    re_sum_p2 <= re_sum;
    re_carry_p2 <= re_carry;
    im_sum_p2 <= square_p1 ? {im_b[15:0], im_a[15:0]} : im_sum;
    im_carry_p2 <= im_carry;
  end

  // THIRD STAGE: CARRY-SAVE STEPS AND LOW HALF
  // The final add is split at bit 16 over two stages, so no adder is wider than 16 bits.
  // In the last stage the imaginary high half is idle and its registers carry D.
  logic [31:0] re_sum1;
  logic [31:0] re_carry1;
  logic [31:0] re_sum2;
  logic [31:0] re_carry2;
  logic [31:0] im_sum1;
  logic [31:0] im_carry1;
  logic [31:0] im_sum2;
  logic [31:0] im_carry2;
  logic [16:0] re_low;
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] im_low;                  // bits 13:0 only feed the carry
  // verilator lint_on UNUSEDSIGNAL

  assign re_sum1 = k1_sum_p2 ^ k1_carry_p2 ^ re_sum_p2;
  assign re_carry1 = ((k1_sum_p2 & k1_carry_p2) | (k1_sum_p2 & re_sum_p2) | (k1_carry_p2 & re_sum_p2)) << 1;
  assign re_sum2 = re_sum1 ^ re_carry1 ^ re_carry_p2;
  assign re_carry2 = ((re_sum1 & re_carry1) | (re_sum1 & re_carry_p2) | (re_carry1 & re_carry_p2)) << 1;

  assign im_sum1 = k1_sum_p2 ^ k1_carry_p2 ^ im_sum_p2;
  assign im_carry1 = ((k1_sum_p2 & k1_carry_p2) | (k1_sum_p2 & im_sum_p2) | (k1_carry_p2 & im_sum_p2)) << 1;
  assign im_sum2 = im_sum1 ^ im_carry1 ^ im_carry_p2;
  assign im_carry2 = ((im_sum1 & im_carry1) | (im_sum1 & im_carry_p2) | (im_carry1 & im_carry_p2)) << 1;

  fft_adder #(
    .WIDTH (17)
  ) u_re_low (
    .first    ({1'b0, re_sum2[15:0]}),
    .second   ({1'b0, re_carry2[15:0]}),
    .carry_in (1'b0),
    .total    (re_low)
  );

  fft_adder #(
    .WIDTH (17)
  ) u_im_low (
    .first    ({1'b0, im_sum2[15:0]}),
    .second   ({1'b0, im_carry2[15:0]}),
    .carry_in (1'b0),
    .total    (im_low)
  );

  logic [31:0] sum_p3;
  logic        square_p3;
  logic [16:0] re_low_p3;               // bits 15:0 and the carry into bit 16
  logic [2:0]  im_low_p3;               // bits 15:14 and the carry into bit 16
  logic [15:0] re_high_sum;
  logic [15:0] re_high_carry;
  logic [15:0] im_high_sum;
  logic [15:0] im_high_carry;

  always_ff @(posedge clk) begin
    sum_p3 <= sum_p2;
    square_p3 <= square_p2;
    re_low_p3 <= re_low;
    im_low_p3 <= im_low[16:14];
    re_high_sum <= re_sum2[31:16];
    re_high_carry <= re_carry2[31:16];
    if (square_p2) begin
      im_high_sum <= im_sum_p2[31:16];
      im_high_carry <= im_sum_p2[15:0];
    end else begin
      im_high_sum <= im_sum2[31:16];
      im_high_carry <= im_carry2[31:16];
    end
  end

  // FOURTH STAGE: HIGH HALF
  // Both sums are kept from bit 14 up (the real part whole, as the magnitude), and each
  // user takes its own field: bits 29:14 of a butterfly product, 31:16 of a window product.
  logic [15:0] re_high;
  logic [15:0] im_high;
  logic [17:0] high_im;                 // bits 31:14 of the imaginary sum

  fft_adder #(
    .WIDTH (16)
  ) u_re_high (
    .first    (re_high_sum),
    .second   (re_high_carry),
    .carry_in (re_low_p3[16]),
    .total    (re_high)
  );

  fft_adder #(
    .WIDTH (16)
  ) u_im_high (
    .first    (im_high_sum),
    .second   (im_high_carry),
    .carry_in (im_low_p3[2]),
    .total    (im_high)
  );

  always_ff @(posedge clk) begin
    x <= sum_p3;
    magnitude <= {re_high, re_low_p3[15:0]};
    high_im <= {im_high, im_low_p3[1:0]};
    if (square_p3) begin
      difference <= {im_high_sum, im_high_carry};
    end
  end

  assign product = {high_im[15:0], magnitude[29:14]};
  assign windowed = {high_im[17:2], magnitude[31:16]};

endmodule
