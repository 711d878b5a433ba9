// Radix-4 Booth multiplier for 17-bit signed operands with a carry-save result.
module fft_multiplier (
  input  logic signed [16:0] multiplicand,
  input  logic signed [16:0] multiplier,
  input  logic              round,          // adds 2^13
  output logic [31:0]        sum,
  output logic [31:0]        carry
);

  // Every row is taken modulo 2^32. The sign of each row is replaced by its inverse and the
  // constant CORRECTION (minus the sum of the removed sign weights), so no row is sign extended.
  localparam logic [31:0] CORRECTION = 32'h5556_0000;

  logic [17:0] single;
  logic [17:0] double;
  logic [18:0] digits;
  logic [8:0]  negative;
  logic [31:0] rows [10];
  logic [31:0] signs;

  assign single = {multiplicand[16], multiplicand};
  assign double = {multiplicand, 1'b0};
  assign digits = {multiplier[16], multiplier, 1'b0};

  // PARTIAL PRODUCTS
  for (genvar i = 0; i < 9; i++) begin : g_row
    logic        one;
    logic        two;
    logic [17:0] row;

    assign one = digits[2 * i + 1] ^ digits[2 * i];
    assign two = (digits[2 * i + 2] & ~digits[2 * i + 1] & ~digits[2 * i]) | (~digits[2 * i + 2] & digits[2 * i + 1] & digits[2 * i]);
    assign negative[i] = digits[2 * i + 2];
    assign row = (({18{one}} & single) | ({18{two}} & double)) ^ {18{negative[i]}};
    assign rows[i] = 32'({~row[17], row[16:0]}) << (2 * i);
  end

  // The negation bits sit at even positions 0 to 16 and the constant has no bit below 17,
  // which leaves position 13 free for the rounding bit.
  always_comb begin
    signs = CORRECTION;
    for (int i = 0; i < 9; i++) begin
      signs[2 * i] = negative[i];
    end
    signs[13] = round;
  end

  assign rows[9] = signs;

  // CARRY-SAVE TREE
  logic [31:0] sum1 [3];
  logic [31:0] carry1 [3];
  logic [31:0] sum2 [2];
  logic [31:0] carry2 [2];
  logic [31:0] sum3;
  logic [31:0] carry3;
  logic [31:0] sum4;
  logic [31:0] carry4;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      sum1[g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
      carry1[g] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
    end
    sum2[0] = sum1[0] ^ carry1[0] ^ sum1[1];
    carry2[0] = ((sum1[0] & carry1[0]) | (sum1[0] & sum1[1]) | (carry1[0] & sum1[1])) << 1;
    sum2[1] = carry1[1] ^ sum1[2] ^ carry1[2];
    carry2[1] = ((carry1[1] & sum1[2]) | (carry1[1] & carry1[2]) | (sum1[2] & carry1[2])) << 1;
    sum3 = sum2[0] ^ carry2[0] ^ rows[9];
    carry3 = ((sum2[0] & carry2[0]) | (sum2[0] & rows[9]) | (carry2[0] & rows[9])) << 1;
    sum4 = sum3 ^ carry3 ^ sum2[1];
    carry4 = ((sum3 & carry3) | (sum3 & sum2[1]) | (carry3 & sum2[1])) << 1;
    sum = sum4 ^ carry4 ^ carry2[1];
    carry = ((sum4 & carry4) | (sum4 & carry2[1]) | (carry4 & carry2[1])) << 1;
  end

endmodule
