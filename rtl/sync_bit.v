// Two-flop synchronizer for one level signal.
module sync_bit (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
