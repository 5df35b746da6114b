// Decoder core against the reference model's decoder vectors.
`timescale 1ns/1ps
module tb_decoder;

  parameter LANES = 16;

  localparam [3:0] ST_ITERATE   = 4'd1;
  localparam [3:0] ST_INNER_FWD = 4'd2;
  localparam [3:0] ST_INNER_BWD = 4'd3;
  localparam [3:0] ST_OUTER_FWD = 4'd4;
  localparam [3:0] ST_OUTER_BWD = 4'd5;
  localparam [3:0] ST_FINAL_BWD = 4'd6;
  localparam [3:0] ST_FINAL_FWD = 4'd7;

  reg clk = 1'b0;
  always #4 clk = ~clk;

  reg        rst_n = 1'b0;
  reg        decoder_rst = 1'b0;
  reg        ho_valid = 1'b0;
  reg        ho_buf = 1'b0;
  reg [1:0]  ho_order = 2'd0;
  reg [1:0]  ho_next_order = 2'd3;
  reg [9:0]  ho_next_width = 10'd640;
  reg [3:0]  iter_max = 4'd6;
  reg        out_room = 1'b1;

  wire [1:0]  owner_clear;
  wire        dec_busy;
  wire [3:0]  iterations;
  wire        push_valid;
  wire [31:0] push_data;
  wire        push_first;
  wire        push_last;

  wire         mr_en;
  wire         mr_buf;
  wire [8:0]   mr_addr;
  wire [127:0] mr_q;

  wire        b0_a_men, b0_a_wen, b0_a_ren, b0_b_men, b0_b_wen, b0_b_ren;
  wire [8:0]  b0_a_addr, b0_b_addr;
  wire [31:0] b0_a_din, b0_a_bm, b0_a_q, b0_b_din, b0_b_bm, b0_b_q;
  wire        b1_a_men, b1_a_wen, b1_a_ren, b1_b_men, b1_b_wen, b1_b_ren;
  wire [8:0]  b1_a_addr, b1_b_addr;
  wire [31:0] b1_a_din, b1_a_bm, b1_a_q, b1_b_din, b1_b_bm, b1_b_q;
  wire        c0_men, c0_wen, c0_ren, c1_men, c1_wen, c1_ren;
  wire [8:0]  c0_addr, c1_addr;
  wire [31:0] c0_din, c0_bm, c0_q, c1_din, c1_bm, c1_q;

  // DEVICE UNDER TEST
  decoder_core #(.LANES(LANES)) dut (
    .clk (clk), .rst_n (rst_n), .decoder_rst (decoder_rst), .test_en (1'b0),
    .ho_valid (ho_valid), .ho_buf (ho_buf), .ho_order (ho_order),
    .ho_next_order (ho_next_order), .ho_next_width (ho_next_width),
    .iter_max (iter_max), .owner_clear (owner_clear), .dec_busy (dec_busy),
    .iterations (iterations),
    .out_room (out_room), .push_valid (push_valid), .push_data (push_data),
    .push_first (push_first), .push_last (push_last),
    .mr_en (mr_en), .mr_buf (mr_buf), .mr_addr (mr_addr), .mr_q (mr_q),
    .b0_a_men (b0_a_men), .b0_a_wen (b0_a_wen), .b0_a_ren (b0_a_ren), .b0_a_addr (b0_a_addr),
    .b0_a_din (b0_a_din), .b0_a_bm (b0_a_bm), .b0_a_q (b0_a_q),
    .b0_b_men (b0_b_men), .b0_b_wen (b0_b_wen), .b0_b_ren (b0_b_ren), .b0_b_addr (b0_b_addr),
    .b0_b_din (b0_b_din), .b0_b_bm (b0_b_bm), .b0_b_q (b0_b_q),
    .b1_a_men (b1_a_men), .b1_a_wen (b1_a_wen), .b1_a_ren (b1_a_ren), .b1_a_addr (b1_a_addr),
    .b1_a_din (b1_a_din), .b1_a_bm (b1_a_bm), .b1_a_q (b1_a_q),
    .b1_b_men (b1_b_men), .b1_b_wen (b1_b_wen), .b1_b_ren (b1_b_ren), .b1_b_addr (b1_b_addr),
    .b1_b_din (b1_b_din), .b1_b_bm (b1_b_bm), .b1_b_q (b1_b_q),
    .c0_men (c0_men), .c0_wen (c0_wen), .c0_ren (c0_ren), .c0_addr (c0_addr),
    .c0_din (c0_din), .c0_bm (c0_bm), .c0_q (c0_q),
    .c1_men (c1_men), .c1_wen (c1_wen), .c1_ren (c1_ren), .c1_addr (c1_addr),
    .c1_din (c1_din), .c1_bm (c1_bm), .c1_q (c1_q)
  );

  // METRIC BUFFERS
  // Both buffers are loaded through their ports before the run. During the
  // run the decoder's read port reaches the buffer named by mr_buf.
  reg         load_en = 1'b0;
  reg  [8:0]  load_addr = 9'd0;
  reg  [63:0] load_din [0:3];
  wire [63:0] a_q [0:3];

  genvar ga;
  generate
    for (ga = 0; ga < 4; ga = ga + 1) begin : g_metric
      wire read = mr_en & (mr_buf == ga / 2);
      sram_1p_512x64 u_macro (
        .clk (clk), .rst_n (rst_n), .func_en (1'b1),
        .men (load_en | read), .wen (load_en), .ren (~load_en),
        .addr (load_en ? load_addr : mr_addr), .din (load_din[ga]), .bm ({64{1'b1}}),
        .q (a_q[ga]),
        .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
        .bist_addr (9'd0), .bist_din (64'd0), .bist_bm (64'd0)
      );
    end
  endgenerate

  reg mr_buf_q1, mr_buf_q2;
  always @(posedge clk) begin
    mr_buf_q1 <= mr_buf;
    mr_buf_q2 <= mr_buf_q1;
  end
  assign mr_q = mr_buf_q2 ? {a_q[3], a_q[2]} : {a_q[1], a_q[0]};

  // EXTRINSIC AND FORWARD METRIC MACROS
  sram_2p_512x32 u_b0 (
    .clk (clk), .rst_n (rst_n), .func_en (1'b1),
    .a_men (b0_a_men), .a_wen (b0_a_wen), .a_ren (b0_a_ren), .a_addr (b0_a_addr),
    .a_din (b0_a_din), .a_bm (b0_a_bm), .a_q (b0_a_q),
    .a_bist_en (1'b0), .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0),
    .a_bist_addr (9'd0), .a_bist_din (32'd0), .a_bist_bm (32'd0),
    .b_men (b0_b_men), .b_wen (b0_b_wen), .b_ren (b0_b_ren), .b_addr (b0_b_addr),
    .b_din (b0_b_din), .b_bm (b0_b_bm), .b_q (b0_b_q),
    .b_bist_en (1'b0), .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0),
    .b_bist_addr (9'd0), .b_bist_din (32'd0), .b_bist_bm (32'd0)
  );

  sram_2p_512x32 u_b1 (
    .clk (clk), .rst_n (rst_n), .func_en (1'b1),
    .a_men (b1_a_men), .a_wen (b1_a_wen), .a_ren (b1_a_ren), .a_addr (b1_a_addr),
    .a_din (b1_a_din), .a_bm (b1_a_bm), .a_q (b1_a_q),
    .a_bist_en (1'b0), .a_bist_men (1'b0), .a_bist_wen (1'b0), .a_bist_ren (1'b0),
    .a_bist_addr (9'd0), .a_bist_din (32'd0), .a_bist_bm (32'd0),
    .b_men (b1_b_men), .b_wen (b1_b_wen), .b_ren (b1_b_ren), .b_addr (b1_b_addr),
    .b_din (b1_b_din), .b_bm (b1_b_bm), .b_q (b1_b_q),
    .b_bist_en (1'b0), .b_bist_men (1'b0), .b_bist_wen (1'b0), .b_bist_ren (1'b0),
    .b_bist_addr (9'd0), .b_bist_din (32'd0), .b_bist_bm (32'd0)
  );

  sram_1p_512x32 u_c0 (
    .clk (clk), .rst_n (rst_n), .func_en (1'b1),
    .men (c0_men), .wen (c0_wen), .ren (c0_ren), .addr (c0_addr), .din (c0_din), .bm (c0_bm),
    .q (c0_q),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
    .bist_addr (9'd0), .bist_din (32'd0), .bist_bm (32'd0)
  );

  sram_1p_512x32 u_c1 (
    .clk (clk), .rst_n (rst_n), .func_en (1'b1),
    .men (c1_men), .wen (c1_wen), .ren (c1_ren), .addr (c1_addr), .din (c1_din), .bm (c1_bm),
    .q (c1_q),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0),
    .bist_addr (9'd0), .bist_din (32'd0), .bist_bm (32'd0)
  );

  // EXPECTED DATA
  reg [63:0] met [0:1023];
  reg [31:0] cfg [0:31];
  reg [31:0] exp_b0 [0:512*15-1];
  reg [31:0] exp_b1 [0:512*15-1];
  reg [31:0] exp_out [0:31];
  integer    case_order;
  integer    case_iters;

  integer errors = 0;
  integer checks = 0;

  task automatic fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= 40)
        $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // PASS MONITOR
  // Extrinsics are compared in the macros a few cycles after each inner
  // backward pass and each outer backward pass that writes B1.
  integer cycle = 0;
  integer pass_start = 0;
  integer b0_due = -1;
  integer b1_due = -1;
  integer b0_iter = 0;
  integer b1_iter = 0;
  integer b0_checked = 0;
  integer b1_checked = 0;
  integer iter_start = -1;
  integer handover_cycle = 0;
  integer report = 0;
  integer pass_cycles [0:7];
  integer iter_cycles = 0;
  integer last_iter_cycles = 0;

  function automatic [31:0] b0_word(input integer w);
    b0_word = u_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w];
  endfunction

  function automatic [31:0] b1_word(input integer w);
    b1_word = u_b1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w];
  endfunction

  task automatic compare_b0(input integer it);
    integer w;
    integer bad;
    begin
      bad = 0;
      for (w = 0; w < 512; w = w + 1) begin
        if (b0_word(w) !== exp_b0[(it - 1) * 512 + w]) begin
          if (bad < 4)
            fail($sformatf("B0 iteration %0d word %0d is %08x, expected %08x",
                           it, w, b0_word(w), exp_b0[(it - 1) * 512 + w]));
          bad = bad + 1;
        end
      end
      checks = checks + 1;
      b0_checked = b0_checked + 1;
      if (bad > 4)
        fail($sformatf("B0 iteration %0d: %0d words differ", it, bad));
    end
  endtask

  task automatic compare_b1(input integer it);
    integer w;
    integer bad;
    begin
      bad = 0;
      for (w = 0; w < 512; w = w + 1) begin
        if (b1_word(w) !== exp_b1[(it - 1) * 512 + w]) begin
          if (bad < 4)
            fail($sformatf("B1 iteration %0d word %0d is %08x, expected %08x",
                           it, w, b1_word(w), exp_b1[(it - 1) * 512 + w]));
          bad = bad + 1;
        end
      end
      checks = checks + 1;
      b1_checked = b1_checked + 1;
      if (bad > 4)
        fail($sformatf("B1 iteration %0d: %0d words differ", it, bad));
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.inner_start || dut.outer_start)
      pass_start <= cycle;
    if (dut.inner_start && !dut.inner_backward) begin
      if (iter_start >= 0 && report)
        iter_cycles <= cycle - iter_start;
      iter_start <= cycle;
    end
    if (dut.inner_done || dut.outer_done) begin
      if (report)
        pass_cycles[dut.u_ctrl.state] <= cycle - pass_start + 1;
    end
    if (dut.inner_done && dut.u_ctrl.state == ST_INNER_BWD) begin
      b0_due  <= cycle + 6;
      b0_iter <= dut.u_ctrl.iter;
    end
    if (dut.outer_done && dut.u_ctrl.state == ST_OUTER_BWD) begin
      b1_due  <= cycle + 6;
      b1_iter <= dut.u_ctrl.iter;
    end
    if (dut.outer_done && dut.u_ctrl.state == ST_FINAL_FWD && report)
      last_iter_cycles <= cycle - iter_start + 1;
    if (cycle == b0_due && !decoder_rst)
      compare_b0(b0_iter);
    if (cycle == b1_due && !decoder_rst)
      compare_b1(b1_iter);
  end

  // DECODER FINISH
  // The control's last pass ends a codeword. The chip counts codewords at
  // the output FIFO instead, which this test does not include.
  reg codeword_done = 1'b0;

  always @(posedge clk)
    codeword_done <= dut.u_ctrl.finish & ~decoder_rst;

  // PUSH AND RELEASE MONITOR
  reg [31:0] pushed [0:31];
  integer    push_count = 0;
  integer    done_count = 0;
  integer    done_cycle = 0;
  reg [1:0]  released = 2'b00;

  always @(posedge clk) begin
    if (push_valid) begin
      if (push_count < 32)
        pushed[push_count] <= push_data;
      if (push_first !== (push_count == 0))
        fail($sformatf("push_first wrong at word %0d", push_count));
      if (push_last !== (push_count == 31))
        fail($sformatf("push_last wrong at word %0d", push_count));
      push_count <= push_count + 1;
    end
    if (codeword_done) begin
      done_count <= done_count + 1;
      done_cycle <= cycle;
    end
    released <= released | owner_clear;
  end

  task automatic check_output(input string label);
    integer w;
    integer bad;
    begin
      bad = 0;
      if (push_count != 32)
        fail($sformatf("%s: %0d words pushed", label, push_count));
      for (w = 0; w < 32; w = w + 1) begin
        if (pushed[w] !== exp_out[w]) begin
          if (bad < 4)
            fail($sformatf("%s: word %0d is %08x, expected %08x", label, w, pushed[w], exp_out[w]));
          bad = bad + 1;
        end
      end
      checks = checks + 1;
    end
  endtask

  // STIMULUS HELPERS
  task automatic hand_over(input bit buffer);
    begin
      @(negedge clk);
      ho_valid = 1'b1;
      ho_buf   = buffer;
      ho_order = case_order[1:0];
      @(negedge clk);
      ho_valid = 1'b0;
    end
  endtask

  task automatic wait_done(input integer count, input integer limit);
    integer waited;
    begin
      waited = 0;
      while (done_count < count && waited < limit) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (done_count < count)
        fail($sformatf("codeword %0d not done after %0d cycles", count, limit));
      repeat (4) @(posedge clk);
    end
  endtask

  task automatic clear_capture;
    begin
      @(negedge clk);
      push_count = 0;
      released   = 2'b00;
    end
  endtask

  function automatic integer planned(input integer order_now, input integer order_next,
                                     input integer width, input integer max_iter);
    integer frame;
    integer cycles;
    integer fill;
    integer count;
    begin
      frame = (order_next == 0) ? 4160 : (order_next == 1) ? 5592 : (order_next == 2) ? 8448 : 13632;
      case (order_now)
        0: cycles = 2 * 1024 + 2176;
        1: cycles = 2 * 683 + 2176;
        2: cycles = 2 * 512 * ((LANES == 16) ? 1 : 2) + 2176;
        default: cycles = 2 * 410 * ((LANES == 16) ? 2 : 4) + 2176;
      endcase
      fill  = (frame * width * 120) >>> 12;
      count = fill / cycles;
      if (count < 1)
        count = 1;
      if (max_iter == 0)
        max_iter = 1;
      planned = (count > max_iter) ? max_iter : count;
    end
  endfunction

  // Decoder reset 300 cycles into an outer pass (0 forward, 1 backward,
  // 2 last backward, 3 last forward; passes 0 and 1 of iteration 1), then
  // codeword number done on the other buffer. With one iteration a case
  // has no pass 0 or 1, and the reset lands in pass 2 or 3.
  task automatic reset_in_pass(input integer pass, input integer done);
    reg [3:0] target;
    integer   waited;
    begin
      target = (case_iters == 1 && pass < 2) ? ST_FINAL_BWD + pass[3:0] : ST_OUTER_FWD + pass[3:0];
      clear_capture();
      hand_over(1'b1);
      waited = 0;
      while (dut.u_ctrl.state != target && waited < 200000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (dut.u_ctrl.state != target)
        fail($sformatf("outer pass %0d not reached", pass));
      repeat (300) @(posedge clk);
      if (dut.u_ctrl.state != target)
        fail($sformatf("outer pass %0d ended before the reset", pass));
      @(negedge clk);
      decoder_rst = 1'b1;
      repeat (16) @(negedge clk);
      decoder_rst = 1'b0;
      repeat (50) @(posedge clk);
      if (released != 2'b10)
        fail($sformatf("decoder reset in outer pass %0d released %b", pass, released));
      if (dec_busy)
        fail($sformatf("busy after a decoder reset in outer pass %0d", pass));
      if (done_count != done - 1)
        fail($sformatf("codeword finished across a decoder reset in outer pass %0d", pass));
      repeat (2000) @(posedge clk);
      clear_capture();
      hand_over(1'b0);
      wait_done(done, 200000);
      check_output($sformatf("after a decoder reset in outer pass %0d", pass));
    end
  endtask

  // TEST SEQUENCE
  string prefix;
  integer k;
  integer codeword_cycles;
  integer waited;

  initial begin
    if (!$value$plusargs("case=%s", prefix))
      prefix = "dec_o32";
    $readmemh({prefix, ".met"}, met);
    $readmemh({prefix, ".cfg"}, cfg);
    $readmemh({prefix, ".b0"}, exp_b0);
    $readmemh({prefix, ".out"}, exp_out);
    case_order = cfg[0];
    case_iters = cfg[1];
    if (case_iters > 1)
      $readmemh({prefix, ".b1"}, exp_b1);
    $display("case %s order code %0d iterations %0d LANES %0d", prefix, case_order, case_iters, LANES);

    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // load both metric buffers
    for (k = 0; k < 512; k = k + 1) begin
      @(negedge clk);
      load_en     = 1'b1;
      load_addr   = k;
      load_din[0] = {met[2*k+1][31:0],  met[2*k][31:0]};
      load_din[1] = {met[2*k+1][63:32], met[2*k][63:32]};
      load_din[2] = load_din[0];
      load_din[3] = load_din[1];
    end
    @(negedge clk);
    load_en = 1'b0;
    repeat (4) @(posedge clk);

    // one codeword, every pass checked
    iter_max = case_iters;
    report   = 1;
    handover_cycle = cycle + 1;
    hand_over(1'b0);
    wait_done(1, 200000);
    codeword_cycles = done_cycle - handover_cycle;
    report = 0;
    check_output("single");
    if (iterations != case_iters)
      fail($sformatf("iterations %0d, expected %0d", iterations, case_iters));
    if (released != 2'b01)
      fail($sformatf("owner_clear gave %b, expected 01", released));
    if (b0_checked != case_iters || b1_checked != case_iters - 1)
      fail($sformatf("checked %0d B0 and %0d B1 images", b0_checked, b1_checked));
    if (dec_busy)
      fail("dec_busy after the codeword");
    $display("cycles: inner forward %0d, inner backward %0d, outer forward %0d, outer backward %0d",
             pass_cycles[ST_INNER_FWD], pass_cycles[ST_INNER_BWD],
             pass_cycles[ST_OUTER_FWD], pass_cycles[ST_OUTER_BWD]);
    $display("cycles: last outer backward %0d, last outer forward %0d",
             pass_cycles[ST_FINAL_BWD], pass_cycles[ST_FINAL_FWD]);
    $display("cycles: iteration %0d, last iteration %0d, codeword %0d",
             iter_cycles, last_iter_cycles, codeword_cycles);

    // second hand-over while busy stays pending
    clear_capture();
    hand_over(1'b1);
    repeat (300) @(posedge clk);
    if (!dec_busy)
      fail("not busy with a codeword");
    hand_over(1'b0);
    wait_done(2, 400000);
    if (released != 2'b10)
      fail($sformatf("first of two released %b", released));
    check_output("first of two");
    clear_capture();
    wait_done(3, 400000);
    if (released != 2'b01)
      fail($sformatf("second of two released %b", released));
    check_output("second of two");

    // no room in the output FIFO before the last iteration
    clear_capture();
    out_room = 1'b0;
    hand_over(1'b1);
    waited = 0;
    while (!(dut.u_ctrl.state == ST_ITERATE && dut.u_ctrl.iter == case_iters) && waited < 200000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    repeat (500) @(posedge clk);
    if (dut.u_ctrl.state != ST_ITERATE || push_count != 0)
      fail("last iteration started without room");
    @(negedge clk);
    out_room = 1'b1;
    wait_done(4, 200000);
    check_output("after waiting for room");

    // decoder reset in mid-codeword releases the buffer and sends nothing
    clear_capture();
    hand_over(1'b0);
    waited = 0;
    while (dut.u_ctrl.state != ST_INNER_BWD && waited < 100000) begin
      @(posedge clk);
      waited = waited + 1;
    end
    repeat (200) @(posedge clk);
    @(negedge clk);
    decoder_rst = 1'b1;
    repeat (16) @(negedge clk);
    decoder_rst = 1'b0;
    repeat (50) @(posedge clk);
    if (released != 2'b01)
      fail($sformatf("decoder reset released %b", released));
    if (dec_busy)
      fail("busy after decoder reset");
    repeat (20000) @(posedge clk);
    if (push_count != 0 || done_count != 4)
      fail("output after decoder reset");
    hand_over(1'b0);
    wait_done(5, 200000);
    check_output("after decoder reset");

    // decoder reset in each outer pass, with request tags in the outer
    // decoder's pipeline; the next codeword's B0 and B1 images and words
    // must be those of a codeword decoded after rst_n
    for (k = 0; k < 4; k = k + 1)
      reset_in_pass(k, 6 + k);

    // iteration count from the next frame's mode
    iter_max = 4'd15;
    ho_next_order = 2'd0;
    ho_next_width = 10'd80;
    hand_over(1'b1);
    repeat (60) @(posedge clk);
    if (iterations != planned(case_order, 0, 80, 15))
      fail($sformatf("count %0d, expected %0d", iterations, planned(case_order, 0, 80, 15)));
    @(negedge clk);
    decoder_rst = 1'b1;
    repeat (16) @(negedge clk);
    decoder_rst = 1'b0;
    iter_max = 4'd0;
    ho_next_order = 2'd3;
    ho_next_width = 10'd640;
    hand_over(1'b0);
    repeat (60) @(posedge clk);
    if (iterations != 1)
      fail($sformatf("count %0d with ITER_MAX 0", iterations));
    checks = checks + 2;
    @(negedge clk);
    decoder_rst = 1'b1;
    repeat (16) @(negedge clk);
    decoder_rst = 1'b0;
    repeat (20) @(posedge clk);

    $display("RESULT %s LANES %0d: %0d checks, %0d errors", prefix, LANES, checks, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
