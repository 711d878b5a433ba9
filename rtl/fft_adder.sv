// Kogge-Stone adder with carry input.
module fft_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic             carry_in,
  output logic [WIDTH-1:0] total
);

  // The prefix network is written out, because the generic adder mapping loses its
  // logarithmic depth in the final technology mapping of a large block.
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_level [LEVELS + 1];
  logic [WIDTH-1:0] propagate_level [LEVELS + 1];

  // The carry input is merged into bit 0 of the generate vector.
  assign generate_level[0] = (first & second) | {{(WIDTH - 1){1'b0}}, (first[0] | second[0]) & carry_in};
  assign propagate_level[0] = first ^ second;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      if (b >= SPAN) begin : g_combine
        assign generate_level[level + 1][b] = generate_level[level][b] | (propagate_level[level][b] & generate_level[level][b - SPAN]);
        assign propagate_level[level + 1][b] = propagate_level[level][b] & propagate_level[level][b - SPAN];
      end else begin : g_pass
        assign generate_level[level + 1][b] = generate_level[level][b];
        assign propagate_level[level + 1][b] = propagate_level[level][b];
      end
    end
  end

  assign total = propagate_level[0] ^ {generate_level[LEVELS][WIDTH-2:0], carry_in};

endmodule
