// Radix-2 butterfly with a three-multiplier complex product, also used for windowing and magnitudes.
module fft_butterfly (
  input  logic        clk,
  input  logic        load,             // windowing two capture samples
  input  logic        square,           // last stage: magnitude of X, Y = D
  input  logic [1:0]  shift,            // with word
  input  logic [63:0] word,             // {b, a}, each {im, re}, from the store
  input  logic        rotate,           // one cycle after word: multiply D by -j first
  input  logic [15:0] twiddle_cos,      // C, one cycle after word
  input  logic [16:0] twiddle_diff,     // S - C
  input  logic [16:0] twiddle_sum,      // C + S
  input  logic [31:0] samples,          // {x1, x0}, signed
  input  logic [31:0] window,           // {w1, w0}, unsigned
  output logic [31:0] x,                // {im, re} of a + b
  output logic [31:0] y,                // {im, re} of the product, {xw1, xw0} or {D.im, D.re}
  output logic [31:0] magnitude         // re^2 + im^2 of a + b in the last stage
);

  // The mode inputs apply to the first stage and follow the data through the pipeline.
  // The engine drains the pipeline between the load and each stage.

  // READ REGISTER
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  always_ff @(posedge clk) begin
    a_re <= $signed(word[15:0]) >>> shift;
    a_im <= $signed(word[31:16]) >>> shift;
    b_re <= $signed(word[47:32]) >>> shift;
    b_im <= $signed(word[63:48]) >>> shift;
  end

  // FIRST STAGE: SUM, DIFFERENCE AND OPERANDS
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] diff_re;
  logic signed [15:0] diff_im;
  logic signed [15:0] neg_re;
  logic signed [15:0] neg_im;
  logic signed [16:0] diff_total;

  // The shift rule keeps every shifted component within +-8192, so 16 bits hold
  // the sums and differences and their negations exactly.
  fft_adder #(.WIDTH(16)) u_sum_re (.first(a_re), .second(b_re), .carry_in(1'b0), .total(sum_re));
  fft_adder #(.WIDTH(16)) u_sum_im (.first(a_im), .second(b_im), .carry_in(1'b0), .total(sum_im));
  fft_adder #(.WIDTH(16)) u_diff_re (.first(a_re), .second(~b_re), .carry_in(1'b1), .total(diff_re));
  fft_adder #(.WIDTH(16)) u_diff_im (.first(a_im), .second(~b_im), .carry_in(1'b1), .total(diff_im));
  fft_adder #(.WIDTH(16)) u_neg_re (.first(b_re), .second(~a_re), .carry_in(1'b1), .total(neg_re));
  fft_adder #(.WIDTH(16)) u_neg_im (.first(b_im), .second(~a_im), .carry_in(1'b1), .total(neg_im));

  // Y.re = k1 + D.im (S - C), Y.im = k1 - D.re (C + S), k1 = C (D.re + D.im).
  // With rotate, D is first replaced by D * (-j) = D.im - j D.re, so k1 takes D.im - D.re.
  // Both forms are built as four operands and one adder, and rotate picks one at the end.
  logic [16:0] plain_total;
  logic [16:0] rotated_total;

  fft_sum4 u_plain (
    .add_first   (17'(a_re)),
    .add_second  (17'(a_im)),
    .sub_first   (17'(b_re)),
    .sub_second  (17'(b_im)),
    .total       (plain_total)
  );

  fft_sum4 u_rotated (
    .add_first   (17'(a_im)),
    .add_second  (17'(b_re)),
    .sub_first   (17'(a_re)),
    .sub_second  (17'(b_im)),
    .total       (rotated_total)
  );

  assign diff_total = rotate ? rotated_total : plain_total;

  logic [31:0]        sum_p1;
  logic               round_p1;
  logic               load_p1;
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
    load_p1 <= load;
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
      re_a <= rotate ? 17'(neg_re) : 17'(diff_im);
      re_b <= twiddle_diff;
      im_a <= rotate ? 17'(neg_im) : 17'(neg_re);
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
  logic        load_p2;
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
    load_p2 <= load_p1;
    square_p2 <= square_p1;
    k1_sum_p2 <= k1_sum;
    k1_carry_p2 <= k1_carry;
    re_sum_p2 <= re_sum;
    re_carry_p2 <= re_carry;
    im_sum_p2 <= square_p1 ? {im_b[15:0], im_a[15:0]} : im_sum;
    im_carry_p2 <= im_carry;
  end

  // THIRD STAGE: FINAL ADD AND FORMAT
  logic [31:0] re_sum1;
  logic [31:0] re_carry1;
  logic [31:0] re_sum2;
  logic [31:0] re_carry2;
  logic [31:0] im_sum1;
  logic [31:0] im_carry1;
  logic [31:0] im_sum2;
  logic [31:0] im_carry2;
  logic [31:0] total_re;
  logic [17:0] total_im;                // bits 31:14 of the sum

  assign re_sum1 = k1_sum_p2 ^ k1_carry_p2 ^ re_sum_p2;
  assign re_carry1 = ((k1_sum_p2 & k1_carry_p2) | (k1_sum_p2 & re_sum_p2) | (k1_carry_p2 & re_sum_p2)) << 1;
  assign re_sum2 = re_sum1 ^ re_carry1 ^ re_carry_p2;
  assign re_carry2 = ((re_sum1 & re_carry1) | (re_sum1 & re_carry_p2) | (re_carry1 & re_carry_p2)) << 1;

  assign im_sum1 = k1_sum_p2 ^ k1_carry_p2 ^ im_sum_p2;
  assign im_carry1 = ((k1_sum_p2 & k1_carry_p2) | (k1_sum_p2 & im_sum_p2) | (k1_carry_p2 & im_sum_p2)) << 1;
  assign im_sum2 = im_sum1 ^ im_carry1 ^ im_carry_p2;
  assign im_carry2 = ((im_sum1 & im_carry1) | (im_sum1 & im_carry_p2) | (im_carry1 & im_carry_p2)) << 1;

  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] total_im_full;                 // bits 13:0 only feed the carries
  // verilator lint_on UNUSEDSIGNAL

  fft_adder #(
    .WIDTH (32)
  ) u_total_re (
    .first    (re_sum2),
    .second   (re_carry2),
    .carry_in (1'b0),
    .total    (total_re)
  );

  fft_adder #(
    .WIDTH (32)
  ) u_total_im (
    .first    (im_sum2),
    .second   (im_carry2),
    .carry_in (1'b0),
    .total    (total_im_full)
  );

  assign total_im = total_im_full[31:14];

  always_ff @(posedge clk) begin
    x <= sum_p2;
    magnitude <= total_re;
    if (square_p2) begin
      y <= im_sum_p2;
    end else if (load_p2) begin
      y <= {total_im[17:2], total_re[31:16]};
    end else begin
      y <= {total_im[15:0], total_re[29:14]};
    end
  end

endmodule
