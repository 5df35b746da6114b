// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_out_n,
  output release_next                // high in the first cycle after rst_out_n rises
);

  reg rst_stage1;
  reg rst_stage2;
  reg released;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_stage1 <= 1'b0;
      rst_stage2 <= 1'b0;
      released   <= 1'b0;
    end else begin
      rst_stage1 <= 1'b1;
      rst_stage2 <= rst_stage1;
      released   <= rst_stage2;
    end
  end

  // The first stage may be metastable, so only the second one feeds logic.
  assign release_next = rst_stage2 & ~released;

  // In test mode the tester drives every asynchronous reset from rst_n.
  sg13g2_mux2_1 u_bypass (
    .A0 (rst_stage2),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
