// Reset synchronizer: asynchronous assertion, synchronous active-high output.
module cjm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic [1:0] release_chain;
  logic       release_n;
  logic       rst_out;

  // ASYNCHRONOUS CLEAR STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  // Scan mode hands the reset pin straight to the output flop so that the tester controls it.
  assign release_n = scan_mode ? rst_n : release_chain[1];

  // SYNCHRONOUS OUTPUT
  always_ff @(posedge clk) begin
    rst_out <= ~release_n;
  end

  assign rst = rst_out;

endmodule
