// Two-port 256x32 macro with read capture flops and BIST ports on both sides.
module sram_2p_256x32 (
  input              clk,
  input              rst_n,
  input              func_en,
  input              a_men,
  input              a_wen,
  input              a_ren,
  input      [7:0]   a_addr,
  input      [31:0]  a_din,
  input      [31:0]  a_bm,
  output reg [31:0]  a_q,
  input              a_bist_en,
  input              a_bist_men,
  input              a_bist_wen,
  input              a_bist_ren,
  input      [7:0]   a_bist_addr,
  input      [31:0]  a_bist_din,
  input      [31:0]  a_bist_bm,
  input              b_men,
  input              b_wen,
  input              b_ren,
  input      [7:0]   b_addr,
  input      [31:0]  b_din,
  input      [31:0]  b_bm,
  output reg [31:0]  b_q,
  input              b_bist_en,
  input              b_bist_men,
  input              b_bist_wen,
  input              b_bist_ren,
  input      [7:0]   b_bist_addr,
  input      [31:0]  b_bist_din,
  input      [31:0]  b_bist_bm
);

  wire        a_macro_men;
  wire        b_macro_men;
  wire [31:0] a_dout;
  wire [31:0] b_dout;
  reg         a_read_pending;
  reg         b_read_pending;

  assign a_macro_men = a_men & func_en;
  assign b_macro_men = b_men & func_en;

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_macro_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (clk),
    .B_MEN       (b_macro_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  // READ CAPTURE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_pending <= 1'b0;
      b_read_pending <= 1'b0;
      a_q            <= {32{1'b0}};
      b_q            <= {32{1'b0}};
    end else begin
      a_read_pending <= a_bist_en ? (a_bist_men & a_bist_ren) : (a_macro_men & a_ren);
      b_read_pending <= b_bist_en ? (b_bist_men & b_bist_ren) : (b_macro_men & b_ren);
      if (a_read_pending)
        a_q <= a_dout;
      if (b_read_pending)
        b_q <= b_dout;
    end
  end

  // KIT RULE CHECKS
  // The functional enables must be low in the cycles on both sides of a
  // BIST_EN change, because the macro switches its input mux and clock there.
  // The macro has no collision logic, so the two ports must never meet on
  // one address in a cycle in which either of them writes.
  reg  a_bist_en_last;
  reg  b_bist_en_last;
  reg  a_men_last;
  reg  b_men_last;
  wire a_access;
  wire b_access;
  wire collision;

  assign a_access  = a_macro_men & (a_wen | a_ren);
  assign b_access  = b_macro_men & (b_wen | b_ren);
  assign collision = a_access & b_access & (a_wen | b_wen) & (a_addr == b_addr);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_bist_en_last <= 1'b0;
      b_bist_en_last <= 1'b0;
      a_men_last     <= 1'b0;
      b_men_last     <= 1'b0;
    end else begin
      a_bist_en_last <= a_bist_en;
      b_bist_en_last <= b_bist_en;
      a_men_last     <= a_macro_men;
      b_men_last     <= b_macro_men;
      if (a_bist_en != a_bist_en_last)
        assert (!a_men_last && !a_macro_men);
      if (b_bist_en != b_bist_en_last)
        assert (!b_men_last && !b_macro_men);
      assert (!collision);
    end
  end

endmodule
