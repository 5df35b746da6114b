// Read latency, hold and kit-rule checks of the SRAM wrappers.
`timescale 1ns/1ps
module tb_sram_wrappers;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #4 clk = ~clk;

  reg         func_en = 1'b1;
  reg         men = 1'b0;
  reg         wen = 1'b0;
  reg         ren = 1'b0;
  reg  [7:0]  addr = 8'd0;
  reg  [31:0] din = 32'd0;
  reg         bist_en = 1'b0;
  wire [31:0] q;

  reg         b_men = 1'b0;
  reg         b_ren = 1'b0;
  reg  [7:0]  b_addr = 8'd0;
  wire [31:0] a_q2;
  wire [31:0] b_q2;

  integer errors = 0;
  integer checks = 0;

  sram_1p_256x32 u_single (
    .clk (clk), .rst_n (rst_n), .func_en (func_en),
    .men (men), .wen (wen), .ren (ren), .addr (addr), .din (din), .bm (32'hffffffff),
    .q (q),
    .bist_en (bist_en), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
    .bist_addr (8'd0), .bist_din (32'd0), .bist_bm (32'd0)
  );

  sram_2p_256x32 u_dual (
    .clk (clk), .rst_n (rst_n), .func_en (func_en),
    .a_men (men), .a_wen (wen), .a_ren (ren), .a_addr (addr), .a_din (din), .a_bm (32'hffffffff),
    .a_q (a_q2),
    .a_bist_en (1'b0), .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0),
    .a_bist_addr (8'd0), .a_bist_din (32'd0), .a_bist_bm (32'd0),
    .b_men (b_men), .b_wen (1'b0), .b_ren (b_ren), .b_addr (b_addr), .b_din (32'd0), .b_bm (32'd0),
    .b_q (b_q2),
    .b_bist_en (1'b0), .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0),
    .b_bist_addr (8'd0), .b_bist_din (32'd0), .b_bist_bm (32'd0)
  );

  task check(input [31:0] got, input [31:0] want, input [8*24-1:0] what);
    begin
      checks = checks + 1;
      if (got !== want) begin
        errors = errors + 1;
        $display("FAIL %0s: got %h want %h at %0t", what, got, want, $time);
      end
    end
  endtask

  // drive on the falling edge so the inputs are stable at the rising edge
  task access(input w, input r, input [7:0] a, input [31:0] d);
    begin
      @(negedge clk);
      men = w | r; wen = w; ren = r; addr = a; din = d;
      @(negedge clk);
      men = 1'b0; wen = 1'b0; ren = 1'b0;
    end
  endtask

  integer i;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // write then read: data in q two cycles after the request
    for (i = 0; i < 4; i = i + 1)
      access(1'b1, 1'b0, i, 32'hA5000000 + i);
    @(negedge clk);
    men = 1'b1; ren = 1'b1; addr = 8'd2;      // cycle c
    @(negedge clk);
    men = 1'b0; ren = 1'b0;                   // cycle c+1
    check(q, 32'd0, "q before c+2");
    @(negedge clk);                           // cycle c+2
    check(q, 32'hA5000002, "q at c+2");
    check(a_q2, 32'hA5000002, "a_q at c+2");

    // q holds across writes and idle cycles
    access(1'b1, 1'b0, 8'd2, 32'h12345678);
    repeat (3) @(negedge clk);
    check(q, 32'hA5000002, "q held");

    // write-through
    access(1'b1, 1'b1, 8'd3, 32'hCAFEF00D);
    @(negedge clk);
    check(q, 32'hCAFEF00D, "write-through");

    // port B reads what port A wrote
    @(negedge clk);
    b_men = 1'b1; b_ren = 1'b1; b_addr = 8'd1;
    @(negedge clk);
    b_men = 1'b0; b_ren = 1'b0;
    @(negedge clk);
    check(b_q2, 32'hA5000001, "b_q at c+2");

    // legal BIST_EN change: functional enable low on both sides
    @(negedge clk); func_en = 1'b0;
    @(negedge clk); bist_en = 1'b1;
    @(negedge clk); bist_en = 1'b0;
    @(negedge clk); func_en = 1'b1;
    @(negedge clk);

    $display("sram_wrappers: %0d passed, %0d failed", checks - errors, errors);

    // kit-rule violations, to show that the assertions fire
    if ($test$plusargs("bad_bist")) begin
      @(negedge clk); men = 1'b1; ren = 1'b1; bist_en = 1'b1;
      @(negedge clk); men = 1'b0; ren = 1'b0;
    end
    if ($test$plusargs("bad_collision")) begin
      @(negedge clk); men = 1'b1; wen = 1'b1; addr = 8'd5; b_men = 1'b1; b_ren = 1'b1; b_addr = 8'd5;
      @(negedge clk); men = 1'b0; wen = 1'b0; b_men = 1'b0; b_ren = 1'b0;
    end
    repeat (2) @(negedge clk);
    $finish;
  end

endmodule
