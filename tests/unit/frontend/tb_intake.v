`timescale 1ps / 1ps
// Event intake testbench: late core clock, fill and overflow, two-entry pops and intake reset.
module tb_intake;

  reg clk = 1'b0;
  reg evt_clk = 1'b0;
  reg clk_on = 1'b0;
  reg rst_n = 1'b1;
  reg intake_rst = 1'b0;
  reg run = 1'b0;
  reg evt_valid = 1'b0;
  reg [15:0] evt_data = 16'd0;
  reg fifo_pop = 1'b0;
  reg fifo_pop2 = 1'b0;

  always #4235 if (clk_on) clk = ~clk; else clk = 1'b0;
  always #5000 evt_clk = ~evt_clk;

  wire evt_rst_n;
  wire evt_reset_in = rst_n & ~intake_rst;

  reset_sync u_evt_reset (
    .clk       (evt_clk),
    .rst_n     (evt_reset_in),
    .test_mode (1'b0),
    .rst_out_n (evt_rst_n)
  );

  wire        fifo_valid;
  wire [16:0] fifo_data;
  wire        fifo_valid2;
  wire [16:0] fifo_data2;
  wire        fifo_overflow;

  evt_intake u_intake (
    .evt_clk       (evt_clk),
    .evt_rst_n     (evt_rst_n),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .clk           (clk),
    .rst_n         (rst_n),
    .intake_rst    (intake_rst),
    .run           (run),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_valid2   (fifo_valid2),
    .fifo_data2    (fifo_data2),
    .fifo_pop      (fifo_pop),
    .fifo_pop2     (fifo_pop2),
    .fifo_overflow (fifo_overflow)
  );

  integer errors = 0;
  integer checks = 0;
  integer overflows = 0;
  integer i;
  reg [15:0] next_data = 16'h0100;
  reg        sending = 1'b0;

  task check;
    input condition;
    input [8*48-1:0] what;
    begin
      checks = checks + 1;
      if (!condition) begin
        errors = errors + 1;
        $display("FAIL %0s at %0t", what, $time);
      end
    end
  endtask

  always @(posedge clk)
    if (fifo_overflow)
      overflows = overflows + 1;

  // one event every event clock cycle while sending, data counting up
  always @(posedge evt_clk) begin
    evt_valid <= sending;
    if (sending) begin
      evt_data  <= next_data;
      next_data <= next_data + 16'd1;
    end
  end

  // pops one or two entries and checks the order of the data
  reg [15:0] expect_data;
  task drain;
    input two;
    integer guard;
    begin
      guard = 0;
      while (fifo_valid && fifo_data[16] && guard < 64) begin
        check(fifo_data[15:0] == expect_data, "entry in order");
        if (two && fifo_valid2 && fifo_data2[16])
          check(fifo_data2[15:0] == expect_data + 16'd1, "second entry in order");
        @(negedge clk);
        fifo_pop  = 1'b1;
        fifo_pop2 = two & fifo_valid2 & fifo_data2[16];
        expect_data = expect_data + (fifo_pop2 ? 16'd2 : 16'd1);
        @(posedge clk);
        #1;
        fifo_pop  = 1'b0;
        fifo_pop2 = 1'b0;
        guard = guard + 1;
      end
    end
  endtask

  initial begin
    // chip reset with both clocks, then the core clock stops
    clk_on = 1'b1;
    #1000 rst_n = 1'b0;
    #100000;
    clk_on = 1'b0;
    rst_n = 1'b1;
    run = 1'b1;

    // late core clock: events stream, nothing is written
    sending = 1'b1;
    #2000000;
    check(u_intake.write_bin == 5'd0, "no write before the core clock runs");
    check(u_intake.capture_run == 1'b0, "event side idle before core clock");
    sending = 1'b0;
    @(posedge evt_clk);
    @(posedge evt_clk);

    // core clock starts, the FIFO fills and overflows once
    clk_on = 1'b1;
    #1000000;
    check(overflows == 1, "one overflow pulse");
    check(fifo_valid && fifo_valid2, "two entries shown");
    check(fifo_data[16] == 1'b0, "idle entries after the stream stops");

    // intake reset empties both sides
    @(posedge clk);
    intake_rst <= 1'b1;
    repeat (16) @(posedge clk);
    intake_rst <= 1'b0;
    @(posedge clk);
    check(!fifo_valid, "core side empty after intake reset");
    check(u_intake.write_bin == 5'd0 && !u_intake.overflow_seen, "event side empty after intake reset");

    // stop run, then events counted from a known value with one-entry pops
    run = 1'b0;
    #100000;
    check(!fifo_valid, "nothing written while RUN is clear");
    run = 1'b1;
    #100000;
    while (fifo_valid) begin
      @(negedge clk);
      fifo_pop = 1'b1;
      @(posedge clk);
      #1 fifo_pop = 1'b0;
    end
    check(!fifo_valid, "idle entries drained");
    @(posedge evt_clk);
    #1000;
    expect_data = next_data;
    sending = 1'b1;
    repeat (10) @(posedge evt_clk);
    sending = 1'b0;
    repeat (2) @(posedge evt_clk);
    #1000;
    sending = 1'b0;
    // skip the idle entries before the first event
    while (fifo_valid && !fifo_data[16]) begin
      @(negedge clk);
      fifo_pop = 1'b1;
      @(posedge clk);
      #1 fifo_pop = 1'b0;
    end
    drain(1'b0);
    check(expect_data == next_data, "every event popped");

    // the same with two-entry pops at full rate
    run = 1'b0;
    #100000;
    while (fifo_valid) begin
      @(negedge clk);
      fifo_pop = 1'b1;
      @(posedge clk);
      #1 fifo_pop = 1'b0;
    end
    run = 1'b1;
    #100000;
    while (fifo_valid) begin
      @(negedge clk);
      fifo_pop = 1'b1;
      @(posedge clk);
      #1 fifo_pop = 1'b0;
    end
    @(posedge evt_clk);
    #1000;
    expect_data = next_data;
    sending = 1'b1;
    repeat (12) @(posedge evt_clk);
    sending = 1'b0;
    #1000;
    while (fifo_valid && !fifo_data[16]) begin
      @(negedge clk);
      fifo_pop = 1'b1;
      @(posedge clk);
      #1 fifo_pop = 1'b0;
    end
    drain(1'b1);
    check(expect_data == next_data, "every event popped");

    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
