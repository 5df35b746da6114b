// Single-port 512x64 macro with its read capture flop and BIST port.
module sram_1p_512x64 (
  input              clk,
  input              rst_n,
  input              func_en,
  input              men,
  input              wen,
  input              ren,
  input      [8:0]   addr,
  input      [63:0]  din,
  input      [63:0]  bm,
  output reg [63:0]  q,
  input              bist_en,
  input              bist_men,
  input              bist_wen,
  input              bist_ren,
  input      [8:0]   bist_addr,
  input      [63:0]  bist_din,
  input      [63:0]  bist_bm
);

  wire        macro_men;
  wire [63:0] dout;
  reg         read_pending;

  assign macro_men = men & func_en;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // READ CAPTURE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      q            <= {64{1'b0}};
    end else begin
      read_pending <= bist_en ? (bist_men & bist_ren) : (macro_men & ren);
      if (read_pending)
        q <= dout;
    end
  end

  // KIT RULE CHECK
  // The functional enable must be low in the cycles on both sides of a
  // BIST_EN change, because the macro switches its input mux and clock there.
  reg bist_en_last;
  reg men_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
      men_last     <= 1'b0;
    end else begin
      bist_en_last <= bist_en;
      men_last     <= macro_men;
      if (bist_en != bist_en_last)
        assert (!men_last && !macro_men);
    end
  end

endmodule
