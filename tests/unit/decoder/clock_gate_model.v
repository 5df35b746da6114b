// Behavioral clock gate for RTL simulation, a latch open while clk is low.
module clock_gate (
  input  clk,
  input  enable,
  input  test_en,
  output gclk
);

  reg open;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!clk)
      open = enable | test_en;
  end
  /* verilator lint_on LATCH */

  assign gclk = clk & open;

endmodule
