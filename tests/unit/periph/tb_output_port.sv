// Output port framing, FIFO rules and soft resets against the kit SRAM model.
`timescale 1ns/1ps
module tb_output_port;

  reg clk = 1'b0;
  always #4.235 clk = ~clk;

  reg         rst_pad_n = 1'b0;
  wire        rst_n;
  wire        reset_release;
  reg         decoder_rst = 1'b0;
  reg         output_rst = 1'b0;
  reg         push_valid = 1'b0;
  reg  [31:0] push_data = 32'd0;
  reg         push_first = 1'b0;
  reg         push_last = 1'b0;
  wire        out_room;
  wire        fifo_men;
  wire        fifo_wen;
  wire        fifo_ren;
  wire [7:0]  fifo_addr;
  wire [31:0] fifo_din;
  wire [31:0] fifo_q;
  wire        out_clk;
  wire        out_valid;
  wire        out_frame;
  wire [7:0]  out_data;

  reset_sync u_reset_sync (
    .clk (clk), .rst_n (rst_pad_n), .test_mode (1'b0),
    .rst_out_n (rst_n), .release_next (reset_release)
  );

  output_port dut (
    .clk (clk), .rst_n (rst_n), .reset_release (reset_release), .test_mode (1'b0),
    .decoder_rst (decoder_rst), .output_rst (output_rst),
    .push_valid (push_valid), .push_data (push_data),
    .push_first (push_first), .push_last (push_last),
    .out_room (out_room),
    .fifo_men (fifo_men), .fifo_wen (fifo_wen), .fifo_ren (fifo_ren),
    .fifo_addr (fifo_addr), .fifo_din (fifo_din), .fifo_q (fifo_q),
    .out_clk (out_clk), .out_valid (out_valid), .out_frame (out_frame), .out_data (out_data)
  );

  sram_1p_256x32 u_out (
    .clk (clk), .rst_n (rst_n), .func_en (1'b1),
    .men (fifo_men), .wen (fifo_wen), .ren (fifo_ren), .addr (fifo_addr),
    .din (fifo_din), .bm (32'hffffffff), .q (fifo_q),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
    .bist_addr (8'd0), .bist_din (32'd0), .bist_bm (32'd0)
  );

  integer errors = 0;
  integer checks = 0;

  task fail(input [8*40-1:0] what);
    begin
      errors = errors + 1;
      $display("FAIL %0s at %0t", what, $time);
    end
  endtask

  // WORD CONTENTS
  function [31:0] word_of(input [7:0] id, input [4:0] k);
    begin
      word_of = {id, 3'd0, k, ~id, id ^ {3'd0, k}};
      if (k == 5'd31)
        word_of[7:0] = 8'd0;
    end
  endfunction

  function [7:0] byte_of(input [7:0] id, input [6:0] b);
    reg [31:0] w;
    begin
      w = word_of(id, b[6:2]);
      case (b[1:0])
        2'd0: byte_of = w[31:24];
        2'd1: byte_of = w[23:16];
        2'd2: byte_of = w[15:8];
        default: byte_of = w[7:0];
      endcase
    end
  endfunction

  // EXPECTED CODEWORDS
  reg [7:0] expected [0:255];
  integer   exp_wr = 0;
  integer   exp_rd = 0;
  integer   sent = 0;
  integer   aborted = 0;
  reg       abort_allowed = 1'b0;

  // PUSH DRIVER
  task push_word(input [31:0] d, input f, input l);
    begin
      @(negedge clk);
      push_valid = 1'b1; push_data = d; push_first = f; push_last = l;
      @(negedge clk);
      push_valid = 1'b0; push_first = 1'b0; push_last = 1'b0;
    end
  endtask

  // words first to last-1, gap idle cycles after each push
  task push_part(input [7:0] id, input integer first, input integer last, input integer gap,
                 input expect_complete);
    integer k;
    integer g;
    begin
      for (k = first; k <= last; k = k + 1) begin
        @(negedge clk);
        push_valid = 1'b1;
        push_data  = word_of(id, k);
        push_first = (k == 0);
        push_last  = (k == 31);
        @(negedge clk);
        push_valid = 1'b0; push_first = 1'b0; push_last = 1'b0;
        if (k == 31 && expect_complete) begin
          expected[exp_wr % 256] = id;
          exp_wr = exp_wr + 1;
        end
        for (g = 0; g < gap; g = g + 1)
          @(negedge clk);
      end
    end
  endtask

  // a complete codeword is expected once its last word is pushed
  task push_codeword(input [7:0] id, input integer gap);
    begin
      push_part(id, 0, 31, gap, 1'b1);
    end
  endtask

  // fastest pushes: pairs of words in consecutive cycles, two idle cycles
  // after each pair, so a pop meets a full push register
  task push_burst(input [7:0] id);
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1) begin
        @(negedge clk);
        push_valid = 1'b1;
        push_data  = word_of(id, k);
        push_first = (k == 0);
        push_last  = (k == 31);
        if (k[0]) begin
          @(negedge clk);
          push_valid = 1'b0; push_first = 1'b0; push_last = 1'b0;
          @(negedge clk);
        end
      end
      expected[exp_wr % 256] = id;
      exp_wr = exp_wr + 1;
    end
  endtask

  // HOST SIDE
  // The host samples at the rising edge of out_clk; the checker looks at
  // the falling edge, where the same values are stable in this model.
  integer   byte_index = -1;
  reg [7:0] current_id;
  time      last_push_last_time;

  always @(negedge out_clk) begin
    if (rst_n) begin
      if (out_valid) begin
        checks = checks + 1;
        if (out_frame) begin
          if (byte_index >= 0) begin
            if (abort_allowed) aborted = aborted + 1;
            else fail("codeword cut short");
          end
          if (exp_rd >= exp_wr) begin
            fail("codeword sent that was not complete");
            current_id = 8'hxx;
          end else begin
            current_id = expected[exp_rd % 256];
            exp_rd = exp_rd + 1;
          end
          byte_index = 0;
        end else if (byte_index < 0 || byte_index >= 126) begin
          fail("byte outside a codeword");
        end else begin
          byte_index = byte_index + 1;
        end
        if (byte_index >= 0 && out_data !== byte_of(current_id, byte_index[6:0])) begin
          fail("wrong byte");
          $display("  codeword %0d byte %0d got %h want %h", current_id, byte_index, out_data,
                   byte_of(current_id, byte_index[6:0]));
        end
        if (byte_index == 126) begin
          sent = sent + 1;
          byte_index = -1;
        end
      end else if (byte_index >= 0) begin
        if (abort_allowed) aborted = aborted + 1;
        else fail("gap inside a codeword");
        byte_index = -1;
      end
    end
  end

  // no byte while a reset is active (one out_clk cycle allowed for the
  // output register and one for the clk-side sequencer)
  reg [2:0] reset_seen = 3'd0;
  always @(negedge out_clk) begin
    reset_seen <= {reset_seen[1:0], output_rst | ~rst_n};
    if (reset_seen[1] && reset_seen[0] && out_valid)
      fail("byte sent during output reset");
  end

  // out_clk runs in every reset, and its period is two clk cycles from the
  // third rise after the reset pin rose
  integer rises_in_reset = 0;
  integer rises_after_reset = 0;
  integer clk_count = 0;
  integer last_rise_clk = -1;
  reg     period_known = 1'b0;
  always @(posedge clk) clk_count = clk_count + 1;
  always @(negedge rst_pad_n) begin
    period_known = 1'b0;
    rises_after_reset = 0;
  end
  always @(posedge out_clk) begin
    if (!rst_pad_n)
      rises_in_reset = rises_in_reset + 1;
    if (period_known && clk_count - last_rise_clk != 2)
      fail("out_clk period not two clk cycles");
    last_rise_clk = clk_count;
    if (rst_pad_n)
      rises_after_reset = rises_after_reset + 1;
    period_known = rises_after_reset >= 2;
  end

  task wait_sent(input integer n, input integer limit);
    integer t;
    begin
      t = 0;
      while (sent < n && t < limit) begin
        @(negedge clk);
        t = t + 1;
      end
      if (sent < n) fail("timeout waiting for codewords");
    end
  endtask

  task soft_reset_output;
    integer k;
    begin
      @(negedge clk); output_rst = 1'b1;
      for (k = 0; k < 16; k = k + 1) @(negedge clk);
      output_rst = 1'b0;
    end
  endtask

  task soft_reset_decoder;
    integer k;
    begin
      @(negedge clk); decoder_rst = 1'b1;
      for (k = 0; k < 16; k = k + 1) @(negedge clk);
      decoder_rst = 1'b0;
    end
  endtask

  integer i;
  integer room_low_seen;
  integer first_byte_time;

  initial begin
    repeat (5) @(negedge clk);
    rst_pad_n = 1'b1;
    repeat (4) @(negedge clk);

    // 1. sparse pushes: no byte before the last word is in
    fork
      push_codeword(8'd1, 30);
      begin : watch_early
        while (exp_wr == 0) begin
          @(negedge out_clk);
          if (out_valid) fail("byte before codeword complete");
        end
      end
    join
    wait_sent(1, 2000);

    // 2. back-to-back codewords, pushed one word a cycle
    push_burst(8'd2);
    push_burst(8'd3);
    push_burst(8'd4);
    wait_sent(4, 4000);

    // 3. full FIFO: eight codewords at once, room drops, all sent in order
    room_low_seen = 0;
    for (i = 0; i < 14; i = i + 1) begin
      while (!out_room) begin
        @(negedge clk);
        room_low_seen = room_low_seen + 1;
      end
      push_burst(8'd10 + i);
    end
    if (room_low_seen == 0) fail("out_room never dropped with a full FIFO");
    wait_sent(18, 20000);
    checks = checks + 1;
    if (!out_room) fail("out_room low with an empty FIFO");

    // 4. decoder reset in mid-push: the partial codeword is never sent
    push_part(8'd40, 0, 11, 2, 1'b0);
    soft_reset_decoder;
    push_codeword(8'd41, 0);
    wait_sent(19, 4000);

    // 5. decoder reset with the committed last word still in the register
    for (i = 0; i < 32; i = i + 1) begin
      @(negedge clk);
      push_valid = 1'b1; push_data = word_of(8'd42, i); push_first = (i == 0); push_last = (i == 31);
      if (i < 31) begin
        @(negedge clk);
        push_valid = 1'b0;
        push_first = 1'b0;
      end
    end
    @(negedge clk);
    push_valid = 1'b0; push_first = 1'b0; push_last = 1'b0;
    decoder_rst = 1'b1;
    expected[exp_wr % 256] = 8'd42;
    exp_wr = exp_wr + 1;
    repeat (16) @(negedge clk);
    decoder_rst = 1'b0;
    wait_sent(20, 4000);

    // 6. output reset while sending and in mid-push: later words of the
    //    pushed codeword are dropped up to the next first word
    push_burst(8'd43);
    push_burst(8'd44);
    repeat (60) @(negedge clk);
    abort_allowed = 1'b1;
    fork
      push_part(8'd45, 0, 15, 1, 1'b0);
      soft_reset_output;
    join
    push_part(8'd45, 16, 31, 1, 1'b0);
    repeat (4) @(negedge clk);
    abort_allowed = 1'b0;
    checks = checks + 1;
    if (out_valid) fail("out_valid after output reset");
    exp_rd = exp_wr;                       // codewords in the FIFO are lost
    sent = 21;
    push_codeword(8'd46, 0);
    wait_sent(22, 4000);
    checks = checks + 1;
    if (aborted != 1) fail("the codeword being sent was not cut by the reset");

    // 7. pushes racing pops for four codewords
    push_burst(8'd50);
    push_burst(8'd51);
    push_burst(8'd52);
    push_burst(8'd53);
    wait_sent(26, 8000);

    // 8. chip reset in mid-codeword: nothing more is sent
    push_burst(8'd60);
    repeat (100) @(negedge clk);
    abort_allowed = 1'b1;
    rst_pad_n = 1'b0;
    rises_in_reset = 0;
    repeat (10) @(negedge clk);
    checks = checks + 1;
    if (rises_in_reset < 4) fail("out_clk stopped while rst_n was low");
    rst_pad_n = 1'b1;
    byte_index = -1;
    abort_allowed = 1'b0;
    exp_rd = exp_wr;
    repeat (300) @(negedge clk);
    push_codeword(8'd61, 0);
    sent = 26;
    wait_sent(27, 4000);

    repeat (20) @(negedge clk);
    checks = checks + 1;
    if (exp_rd != exp_wr) fail("codewords left unsent");

    $display("output_port: %0d codewords, %0d byte checks", sent, checks);
    if (errors == 0)
      $display("output_port: %0d passed, 0 failed", checks);
    else
      $display("output_port: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  initial begin
    #5000000;
    $display("output_port: timeout");
    $finish;
  end

endmodule
