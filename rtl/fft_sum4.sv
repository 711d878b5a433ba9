// Two-plus-two operand adder: two carry-save steps and one carry-propagate adder.
module fft_sum4 (
  input  logic [16:0] add_first,
  input  logic [16:0] add_second,
  input  logic [16:0] sub_first,
  input  logic [16:0] sub_second,
  output logic [16:0] total
);

  // a + b - c - d = a + b + ~c + ~d + 2. The two ones take the free bit 0 of each carry vector.
  logic [16:0] sub_first_inverse;
  logic [16:0] sub_second_inverse;
  logic [16:0] partial_sum;
  logic [16:0] partial_carry;
  logic [16:0] final_sum;
  logic [16:0] final_carry;

  assign sub_first_inverse = ~sub_first;
  assign sub_second_inverse = ~sub_second;

  assign partial_sum = add_first ^ add_second ^ sub_first_inverse;
  assign partial_carry = {(add_first[15:0] & add_second[15:0]) | (add_first[15:0] & sub_first_inverse[15:0]) | (add_second[15:0] & sub_first_inverse[15:0]), 1'b1};
  assign final_sum = partial_sum ^ partial_carry ^ sub_second_inverse;
  assign final_carry = {(partial_sum[15:0] & partial_carry[15:0]) | (partial_sum[15:0] & sub_second_inverse[15:0]) | (partial_carry[15:0] & sub_second_inverse[15:0]), 1'b1};

  fft_adder #(
    .WIDTH (17)
  ) u_adder (
    .first    (final_sum),
    .second   (final_carry),
    .carry_in (1'b0),
    .total    (total)
  );

endmodule
