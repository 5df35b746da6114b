// Memory BIST on the ten macros, fault free and with an injected stuck bit.
`timescale 1ns/1ps
module tb_mbist;

  reg clk = 1'b0;
  always #4.235 clk = ~clk;

  reg rst_n = 1'b0;
  reg bist_start = 1'b0;

  wire       bist_busy;
  wire       bist_done;
  wire [9:0] bist_fail;
  wire       bist_reset;
  wire       test_func_en;
  wire       test_en;
  wire       test_clear;
  wire       op_valid;
  wire       op_write;
  wire       op_data;
  wire       op_port_b;
  wire [8:0] op_addr;
  wire [9:0] collar_fail;

  mbist u_mbist (
    .clk (clk), .rst_n (rst_n), .bist_start (bist_start), .collar_fail (collar_fail),
    .bist_busy (bist_busy), .bist_done (bist_done), .bist_fail (bist_fail), .bist_reset (bist_reset),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data),
    .op_port_b (op_port_b), .op_addr (op_addr)
  );

  // Functional traffic stands in for the units: reads every cycle except
  // while the soft resets from BIST are seen.
  reg func_active = 1'b0;
  always @(posedge clk) func_active <= rst_n & ~bist_reset;
  reg [7:0] func_addr = 8'd0;
  always @(posedge clk) func_addr <= func_addr + 8'd3;

  // SINGLE-PORT MACROS
  `define COLLAR_1P(NAME, INDEX, AW, DW, DEPTHV, MACRO)                                  \
    wire            NAME``_func_en;                                                       \
    wire            NAME``_bist_en, NAME``_bist_men, NAME``_bist_wen, NAME``_bist_ren;    \
    wire [AW-1:0]   NAME``_bist_addr;                                                     \
    wire [DW-1:0]   NAME``_bist_din, NAME``_bist_bm, NAME``_q;                            \
    mbist_collar #(.ADDR_WIDTH (AW), .DATA_WIDTH (DW), .DEPTH (DEPTHV), .TWO_PORT (0))    \
    NAME``_collar (                                                                       \
      .clk (clk), .rst_n (rst_n),                                                         \
      .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),        \
      .op_valid (op_valid), .op_write (op_write), .op_data (op_data),                     \
      .op_port_b (op_port_b), .op_addr (op_addr),                                         \
      .func_en (NAME``_func_en), .a_bist_en (NAME``_bist_en),                             \
      .a_bist_men (NAME``_bist_men), .a_bist_wen (NAME``_bist_wen),                       \
      .a_bist_ren (NAME``_bist_ren), .a_bist_addr (NAME``_bist_addr),                     \
      .a_bist_din (NAME``_bist_din), .a_bist_bm (NAME``_bist_bm),                         \
      .b_bist_en (), .b_bist_men (), .b_bist_wen (), .b_bist_ren (), .b_bist_addr (),     \
      .b_bist_din (), .b_bist_bm (),                                                      \
      .a_q (NAME``_q), .b_q ({DW{1'b0}}), .fail (collar_fail[INDEX])                      \
    );                                                                                    \
    MACRO NAME (                                                                          \
      .clk (clk), .rst_n (rst_n), .func_en (NAME``_func_en),                              \
      .men (func_active), .wen (1'b0), .ren (1'b1), .addr ({1'b0, func_addr[AW-2:0]}),            \
      .din ({DW{1'b0}}), .bm ({DW{1'b0}}), .q (NAME``_q),                                 \
      .bist_en (NAME``_bist_en), .bist_men (NAME``_bist_men), .bist_wen (NAME``_bist_wen),\
      .bist_ren (NAME``_bist_ren), .bist_addr (NAME``_bist_addr),                         \
      .bist_din (NAME``_bist_din), .bist_bm (NAME``_bist_bm)                              \
    );

  // TWO-PORT MACROS
  `define COLLAR_2P(NAME, INDEX, AW, DW, DEPTHV, MACRO)                                  \
    wire            NAME``_func_en;                                                       \
    wire            NAME``_a_bist_en, NAME``_a_bist_men, NAME``_a_bist_wen, NAME``_a_bist_ren; \
    wire            NAME``_b_bist_en, NAME``_b_bist_men, NAME``_b_bist_wen, NAME``_b_bist_ren; \
    wire [AW-1:0]   NAME``_a_bist_addr, NAME``_b_bist_addr;                               \
    wire [DW-1:0]   NAME``_a_bist_din, NAME``_a_bist_bm, NAME``_b_bist_din, NAME``_b_bist_bm; \
    wire [DW-1:0]   NAME``_a_q, NAME``_b_q;                                               \
    mbist_collar #(.ADDR_WIDTH (AW), .DATA_WIDTH (DW), .DEPTH (DEPTHV), .TWO_PORT (1))    \
    NAME``_collar (                                                                       \
      .clk (clk), .rst_n (rst_n),                                                         \
      .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),        \
      .op_valid (op_valid), .op_write (op_write), .op_data (op_data),                     \
      .op_port_b (op_port_b), .op_addr (op_addr),                                         \
      .func_en (NAME``_func_en),                                                          \
      .a_bist_en (NAME``_a_bist_en), .a_bist_men (NAME``_a_bist_men),                     \
      .a_bist_wen (NAME``_a_bist_wen), .a_bist_ren (NAME``_a_bist_ren),                   \
      .a_bist_addr (NAME``_a_bist_addr), .a_bist_din (NAME``_a_bist_din),                 \
      .a_bist_bm (NAME``_a_bist_bm),                                                      \
      .b_bist_en (NAME``_b_bist_en), .b_bist_men (NAME``_b_bist_men),                     \
      .b_bist_wen (NAME``_b_bist_wen), .b_bist_ren (NAME``_b_bist_ren),                   \
      .b_bist_addr (NAME``_b_bist_addr), .b_bist_din (NAME``_b_bist_din),                 \
      .b_bist_bm (NAME``_b_bist_bm),                                                      \
      .a_q (NAME``_a_q), .b_q (NAME``_b_q), .fail (collar_fail[INDEX])                    \
    );                                                                                    \
    MACRO NAME (                                                                          \
      .clk (clk), .rst_n (rst_n), .func_en (NAME``_func_en),                              \
      .a_men (func_active), .a_wen (1'b0), .a_ren (1'b1), .a_addr ({1'b0, func_addr[AW-2:0]}),    \
      .a_din ({DW{1'b0}}), .a_bm ({DW{1'b0}}), .a_q (NAME``_a_q),                         \
      .a_bist_en (NAME``_a_bist_en), .a_bist_men (NAME``_a_bist_men),                     \
      .a_bist_wen (NAME``_a_bist_wen), .a_bist_ren (NAME``_a_bist_ren),                   \
      .a_bist_addr (NAME``_a_bist_addr), .a_bist_din (NAME``_a_bist_din),                 \
      .a_bist_bm (NAME``_a_bist_bm),                                                      \
      .b_men (func_active), .b_wen (1'b0), .b_ren (1'b1), .b_addr ({1'b0, func_addr[AW-2:0]}),    \
      .b_din ({DW{1'b0}}), .b_bm ({DW{1'b0}}), .b_q (NAME``_b_q),                         \
      .b_bist_en (NAME``_b_bist_en), .b_bist_men (NAME``_b_bist_men),                     \
      .b_bist_wen (NAME``_b_bist_wen), .b_bist_ren (NAME``_b_bist_ren),                   \
      .b_bist_addr (NAME``_b_bist_addr), .b_bist_din (NAME``_b_bist_din),                 \
      .b_bist_bm (NAME``_b_bist_bm)                                                       \
    );

  `COLLAR_1P(u_a0,   0, 9, 64, 512, sram_1p_512x64)
  `COLLAR_1P(u_a1,   1, 9, 64, 512, sram_1p_512x64)
  `COLLAR_1P(u_a2,   2, 9, 64, 512, sram_1p_512x64)
  `COLLAR_1P(u_a3,   3, 9, 64, 512, sram_1p_512x64)
  `COLLAR_2P(u_b0,   4, 9, 32, 512, sram_2p_512x32)
  `COLLAR_2P(u_b1,   5, 9, 32, 512, sram_2p_512x32)
  `COLLAR_1P(u_c0,   6, 9, 32, 512, sram_1p_512x32)
  `COLLAR_1P(u_c1,   7, 9, 32, 512, sram_1p_512x32)
  `COLLAR_2P(u_hist, 8, 8, 32, 256, sram_2p_256x32)
  `COLLAR_1P(u_out,  9, 8, 32, 256, sram_1p_256x32)

  integer errors = 0;
  integer checks = 0;
  integer cycles;
  reg [9:0] expected_fail;

  task expect_equal(input [31:0] got, input [31:0] want, input [8*32-1:0] what);
    begin
      checks = checks + 1;
      if (got !== want) begin
        errors = errors + 1;
        $display("FAIL %0s: got %h want %h", what, got, want);
      end
    end
  endtask

  task run_bist;
    begin
      @(negedge clk); bist_start = 1'b1;
      @(negedge clk); bist_start = 1'b0;
      cycles = 1;
      while (bist_busy && cycles < 20000) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      @(negedge clk);
      $display("mbist: run of %0d cycles, fail %b", cycles, bist_fail);
    end
  endtask

  initial begin
    expected_fail = 10'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // Injected faults sit in the wrapper only: a stuck macro output bit
    // on a slot-metric macro, or on port B of the histogram macro, which
    // only the port B read pass can see.
    if ($test$plusargs("fault_a2")) begin
      force u_a2.dout[40] = 1'b0;
      expected_fail = 10'b0000000100;
    end
    if ($test$plusargs("fault_hist_b")) begin
      force u_hist.b_dout[7] = 1'b1;
      expected_fail = 10'b0100000000;
    end

    run_bist;
    expect_equal(bist_done, 1'b1, "done after the run");
    expect_equal(bist_fail, expected_fail, "fail flags");
    checks = checks + 1;
    if (cycles > 6500) begin
      errors = errors + 1;
      $display("FAIL run longer than 6500 cycles");
    end

    // a second run after the first gives the same flags
    run_bist;
    expect_equal(bist_fail, expected_fail, "fail flags, second run");

    if (errors == 0)
      $display("mbist: %0d passed, 0 failed", checks);
    else
      $display("mbist: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
