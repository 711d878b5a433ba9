// Simulation model of the ICGx2_ASAP7_75t_R clock gate: enable latched while CLK is low.
module ICGx2_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latched;

endmodule
