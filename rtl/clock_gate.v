// Clock gate on the kit's latch-based gating cell, opened by test_en in scan.
module clock_gate (
  input  clk,
  input  enable,
  input  test_en,
  output gclk
);

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
