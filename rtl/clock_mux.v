// Test-mode clock selection on a kit mux cell.
module clock_mux (
  input  func_clk,
  input  test_clk,
  input  test_mode,
  output clk_out
);

  // A fixed cell keeps the select point visible to clock tree and STA.
  sg13g2_mux2_1 u_mux (
    .A0 (func_clk),
    .A1 (test_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
