// SPI frames at 20 MHz against the register file.
`timescale 1ns/1ps
module tb_spi_reg;

  reg clk = 1'b0;
  always #4.235 clk = ~clk;

  // the chip releases rst_n to the core through reset_sync
  reg  rst_pad_n = 1'b0;
  wire rst_n;

  reset_sync u_reset_sync (
    .clk (clk), .rst_n (rst_pad_n), .test_mode (1'b0), .rst_out_n (rst_n)
  );

  reg  spi_sclk = 1'b0;
  reg  spi_cs_n = 1'b1;
  reg  spi_mosi = 1'b0;
  wire spi_miso;

  wire        wr_valid;
  wire [6:0]  wr_addr;
  wire [15:0] wr_data;
  wire        rd_req;
  wire [6:0]  rd_addr;
  wire [15:0] rd_data;

  spi_slave u_spi (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0),
    .spi_sclk (spi_sclk), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso),
    .wr_valid (wr_valid), .wr_addr (wr_addr), .wr_data (wr_data),
    .rd_req (rd_req), .rd_addr (rd_addr), .rd_data (rd_data)
  );

  // STATUS INPUTS
  reg        lock = 1'b0;
  reg        est_valid = 1'b0;
  reg        dec_busy = 1'b0;
  reg        mode_armed = 1'b0;
  reg [1:0]  owner = 2'd0;
  reg [1:0]  mode_order = 2'd3;
  reg [9:0]  mode_width = 10'd80;
  reg [15:0] frame_number = 16'd0;
  reg [1:0]  rec_order = 2'd3;
  reg [9:0]  rec_width = 10'd80;
  reg [15:0] signal_est = 16'd0;
  reg [15:0] background_est = 16'd0;
  reg [3:0]  scale = 4'd4;
  reg [3:0]  hit_thr = 4'd1;
  reg [3:0]  erase_metric = 4'd0;
  reg [10:0] phase_last = 11'd0;
  reg [3:0]  iterations = 4'd0;
  reg        bist_busy = 1'b0;
  reg        bist_done = 1'b0;
  reg [9:0]  bist_fail = 10'd0;
  reg        bist_reset = 1'b0;
  reg        fifo_overflow = 1'b0;
  reg        lock_gained = 1'b0;
  reg        lock_lost = 1'b0;
  reg        rec_change = 1'b0;
  reg        frame_dropped = 1'b0;
  reg        codeword_pushed = 1'b0;

  wire        run;
  wire        override;
  wire        force_search;
  wire [1:0]  next_order;
  wire [9:0]  next_width;
  wire [15:0] apply_at;
  wire        apply_arm;
  wire [3:0]  iter_max;
  wire [9:0]  dead_time;
  wire [4:0]  sync_thr;
  wire [1:0]  miss_limit;
  wire [2:0]  hist_hw;
  wire [3:0]  scale_set;
  wire [3:0]  hit_set;
  wire [3:0]  erase_set;
  wire        bist_start;
  wire        intake_rst;
  wire        decoder_rst;
  wire        output_rst;
  wire        irq;

  reg_file u_regs (
    .clk (clk), .rst_n (rst_n),
    .wr_valid (wr_valid), .wr_addr (wr_addr), .wr_data (wr_data),
    .rd_req (rd_req), .rd_addr (rd_addr), .rd_data (rd_data),
    .lock (lock), .est_valid (est_valid), .dec_busy (dec_busy), .mode_armed (mode_armed),
    .owner (owner), .mode_order (mode_order), .mode_width (mode_width),
    .frame_number (frame_number), .rec_order (rec_order), .rec_width (rec_width),
    .signal_est (signal_est), .background_est (background_est),
    .scale (scale), .hit_thr (hit_thr), .erase_metric (erase_metric),
    .phase_last (phase_last), .iterations (iterations),
    .bist_busy (bist_busy), .bist_done (bist_done), .bist_fail (bist_fail), .bist_reset (bist_reset),
    .fifo_overflow (fifo_overflow), .lock_gained (lock_gained), .lock_lost (lock_lost), .rec_change (rec_change),
    .frame_dropped (frame_dropped), .codeword_pushed (codeword_pushed),
    .run (run), .override (override), .force_search (force_search),
    .next_order (next_order), .next_width (next_width), .apply_at (apply_at), .apply_arm (apply_arm),
    .iter_max (iter_max), .dead_time (dead_time), .sync_thr (sync_thr), .miss_limit (miss_limit),
    .hist_hw (hist_hw), .scale_set (scale_set), .hit_set (hit_set), .erase_set (erase_set),
    .bist_start (bist_start), .intake_rst (intake_rst), .decoder_rst (decoder_rst),
    .output_rst (output_rst), .irq (irq)
  );

  integer errors = 0;
  integer checks = 0;

  task expect_equal(input [31:0] got, input [31:0] want, input [8*40-1:0] what);
    begin
      checks = checks + 1;
      if (got !== want) begin
        errors = errors + 1;
        $display("FAIL %0s: got %h want %h at %0t", what, got, want, $time);
      end
    end
  endtask

  // HOST
  // 20 MHz: 25 ns low, 25 ns high. MOSI changes after the falling edge.
  // MISO is read just before each rising edge, which is what the host
  // samples at that edge.
  localparam real HALF = 25.0;

  reg [31:0] miso_bits;
  time       last_rise;

  task clock_bits(input [31:0] bits, input integer count);
    integer k;
    begin
      for (k = 0; k < count; k = k + 1) begin
        spi_mosi = bits[count - 1 - k];
        #(HALF);
        miso_bits = {miso_bits[30:0], spi_miso};
        spi_sclk = 1'b1;
        last_rise = $time;
        #(HALF);
        spi_sclk = 1'b0;
      end
    end
  endtask

  task frame_begin;
    begin
      spi_cs_n = 1'b0;
      miso_bits = 32'd0;
      #(HALF);
    end
  endtask

  task frame_end;
    begin
      #(HALF);
      spi_cs_n = 1'b1;
      #60;
    end
  endtask

  task spi_write(input [6:0] addr, input [15:0] data);
    begin
      frame_begin;
      clock_bits({8'd0, 1'b0, addr, data}, 24);
      frame_end;
    end
  endtask

  task spi_read(input [6:0] addr, output [15:0] data);
    begin
      frame_begin;
      clock_bits({24'd0, 1'b1, addr}, 8);
      clock_bits(32'd0, 8);
      checks = checks + 1;
      if (miso_bits[15:0] !== 16'd0) begin
        errors = errors + 1;
        $display("FAIL miso not low during command and turnaround at %0t", $time);
      end
      clock_bits(32'd0, 16);
      data = miso_bits[15:0];
      frame_end;
    end
  endtask

  task check_reg(input [6:0] addr, input [15:0] want, input [8*40-1:0] what);
    reg [15:0] read_value;
    begin
      spi_read(addr, read_value);
      expect_equal(read_value, want, what);
    end
  endtask

  localparam EVENT_LOCK_GAINED     = 0;
  localparam EVENT_FRAME_DROPPED   = 1;
  localparam EVENT_CODEWORD_PUSHED = 2;
  localparam EVENT_OVERFLOW        = 3;
  localparam EVENT_REC_CHANGE      = 4;

  task pulse(input integer which);
    begin
      @(negedge clk);
      case (which)
        EVENT_LOCK_GAINED:     lock_gained = 1'b1;
        EVENT_FRAME_DROPPED:   frame_dropped = 1'b1;
        EVENT_CODEWORD_PUSHED: codeword_pushed = 1'b1;
        EVENT_REC_CHANGE:      rec_change = 1'b1;
        default:               fifo_overflow = 1'b1;
      endcase
      @(negedge clk);
      lock_gained     = 1'b0;
      frame_dropped   = 1'b0;
      codeword_pushed = 1'b0;
      rec_change      = 1'b0;
      fifo_overflow   = 1'b0;
    end
  endtask

  integer i;
  integer high_cycles;
  integer latency;

  // write latency: core cycles from the 24th rising edge to wr_valid
  always @(posedge clk) begin
    if (wr_valid)
      latency = ($time - last_rise) / 8.47;
  end

  initial begin
    #100;
    rst_pad_n = 1'b1;
    #100;

    // RESET VALUES
    check_reg(7'h00, 16'h5052, "ID");
    check_reg(7'h01, 16'h0000, "CONTROL reset");
    check_reg(7'h02, 16'h0000, "SOFT_RESET reset");
    check_reg(7'h04, 16'h0C50, "NEXT_MODE reset");
    check_reg(7'h05, 16'h0000, "APPLY_AT reset");
    check_reg(7'h06, 16'h0000, "APPLY_ARM reset");
    check_reg(7'h08, 16'h0006, "ITER_MAX reset");
    check_reg(7'h09, 16'h0028, "DEAD_TIME reset");
    check_reg(7'h0A, 16'h020C, "SYNC reset");
    check_reg(7'h0B, 16'h0003, "HIST_WINDOW reset");
    check_reg(7'h0C, 16'h0000, "STATUS reset");
    check_reg(7'h0D, 16'h0000, "IRQ_STATUS reset");
    check_reg(7'h0E, 16'h0000, "IRQ_MASK reset");
    check_reg(7'h13, 16'h0014, "METRIC_SET reset");
    check_reg(7'h15, 16'h0000, "DROPPED reset");
    check_reg(7'h16, 16'h0000, "DECODED reset");
    check_reg(7'h18, 16'h0000, "BIST_CONTROL reset");
    check_reg(7'h19, 16'h0000, "BIST_STATUS reset");
    check_reg(7'h1A, 16'h0000, "unused address");
    check_reg(7'h7F, 16'h0000, "unused address 7F");
    expect_equal(irq, 1'b0, "irq after reset");

    // WRITES AND READ-BACK
    spi_write(7'h09, 16'h0155);
    expect_equal(dead_time, 10'h155, "dead_time output");
    expect_equal(latency <= 8, 1'b1, "write within 8 cycles");
    check_reg(7'h09, 16'h0155, "DEAD_TIME read-back");
    spi_write(7'h05, 16'hA5C3);
    check_reg(7'h05, 16'hA5C3, "APPLY_AT all bits");
    spi_write(7'h05, 16'h5A3C);
    check_reg(7'h05, 16'h5A3C, "APPLY_AT inverted");
    spi_write(7'h04, 16'h0810);
    check_reg(7'h04, 16'h0850, "NEXT_MODE width below 80");
    spi_write(7'h04, 16'h07FF);
    check_reg(7'h04, 16'h0680, "NEXT_MODE width above 640");
    spi_write(7'h0A, 16'hFFFF);
    check_reg(7'h0A, 16'h031F, "SYNC fields");
    spi_write(7'h0A, 16'h0005);
    expect_equal(miss_limit, 2'd1, "MISS_LIMIT 0 taken as 1");
    spi_write(7'h08, 16'h0000);
    expect_equal(iter_max, 4'd1, "ITER_MAX 0 taken as 1");
    check_reg(7'h08, 16'h0000, "ITER_MAX reads 0");
    spi_write(7'h13, 16'h0ABC);
    check_reg(7'h13, 16'h0ABC, "METRIC_SET");
    spi_write(7'h00, 16'h1234);
    check_reg(7'h00, 16'h5052, "write to ID ignored");
    spi_write(7'h07, 16'h1234);
    check_reg(7'h07, 16'h0000, "write to FRAME ignored");

    // CONTROL with the FORCE_SEARCH pulse
    fork
      spi_write(7'h01, 16'h0007);
      begin
        high_cycles = 0;
        repeat (800) begin
          @(posedge clk);
          if (force_search) high_cycles = high_cycles + 1;
        end
      end
    join
    expect_equal(high_cycles, 1, "force_search one cycle");
    check_reg(7'h01, 16'h0003, "CONTROL reads RUN and OVERRIDE");

    // STATUS AND READ-ONLY REGISTERS
    lock = 1'b1; est_valid = 1'b1; owner = 2'b10; mode_armed = 1'b1;
    frame_number = 16'h0123; signal_est = 16'hBEEF; background_est = 16'h0042;
    phase_last = -11'sd5; iterations = 4'd6; mode_order = 2'd1; mode_width = 10'd200;
    check_reg(7'h0C, 16'h0603, "STATUS");
    check_reg(7'h07, 16'h0123, "FRAME");
    check_reg(7'h10, 16'hBEEF, "SIGNAL");
    check_reg(7'h11, 16'h0042, "BACKGROUND");
    check_reg(7'h14, 16'hFFFB, "PHASE sign extended");
    check_reg(7'h17, 16'h0006, "ITERATIONS");
    check_reg(7'h03, 16'h04C8, "MODE");
    check_reg(7'h06, 16'h0001, "APPLY_ARM armed");

    // INTERRUPTS
    spi_write(7'h0E, 16'h003F);
    pulse(EVENT_LOCK_GAINED);
    pulse(EVENT_REC_CHANGE);
    pulse(EVENT_FRAME_DROPPED);
    pulse(EVENT_CODEWORD_PUSHED);
    check_reg(7'h0D, 16'h002D, "IRQ_STATUS events");
    expect_equal(irq, 1'b1, "irq with mask");
    spi_write(7'h0D, 16'h0021);
    check_reg(7'h0D, 16'h000C, "IRQ_STATUS after W1C");
    spi_write(7'h0D, 16'h003F);
    check_reg(7'h0D, 16'h0000, "IRQ_STATUS cleared");
    #50;
    expect_equal(irq, 1'b0, "irq after clear");
    bist_done = 1'b1;
    #50;
    check_reg(7'h0D, 16'h0010, "BIST done interrupt");
    spi_write(7'h0E, 16'h0000);
    #50;
    expect_equal(irq, 1'b0, "irq masked");

    // COUNTERS
    for (i = 0; i < 3; i = i + 1) pulse(EVENT_CODEWORD_PUSHED);
    check_reg(7'h16, 16'h0004, "DECODED");
    check_reg(7'h15, 16'h0001, "DROPPED");
    @(negedge clk); frame_dropped = 1'b1;
    repeat (70000) @(negedge clk);
    frame_dropped = 1'b0;
    check_reg(7'h15, 16'hFFFF, "DROPPED saturates");

    // SOFT RESET PULSES
    fork
      spi_write(7'h02, 16'h0002);
      begin
        high_cycles = 0;
        repeat (600) begin
          @(posedge clk);
          if (decoder_rst) high_cycles = high_cycles + 1;
        end
      end
    join
    expect_equal(high_cycles, 16, "decoder reset 16 cycles");
    expect_equal({intake_rst, output_rst}, 2'b00, "other soft resets idle");
    pulse(EVENT_OVERFLOW);
    check_reg(7'h0C, 16'h0613, "STATUS overflow seen");
    spi_write(7'h02, 16'h0001);
    check_reg(7'h0C, 16'h0603, "overflow cleared by intake reset");
    bist_reset = 1'b1;
    #100;
    expect_equal({intake_rst, decoder_rst, output_rst}, 3'b111, "resets held by BIST");
    bist_reset = 1'b0;

    // BIST CONTROL
    fork
      spi_write(7'h18, 16'h0001);
      begin
        high_cycles = 0;
        repeat (800) begin
          @(posedge clk);
          if (bist_start) high_cycles = high_cycles + 1;
        end
      end
    join
    expect_equal(high_cycles, 1, "bist_start pulse");
    bist_fail = 10'h201;
    check_reg(7'h19, 16'h8201, "BIST_STATUS");

    // ABORTED FRAMES
    spi_write(7'h09, 16'h0011);
    frame_begin;
    clock_bits({8'd0, 1'b0, 7'h09, 16'h0022}, 12);
    frame_end;
    check_reg(7'h09, 16'h0011, "frame cut after 12 bits");
    frame_begin;
    clock_bits({8'd0, 1'b0, 7'h09, 16'h0033}, 23);
    frame_end;
    check_reg(7'h09, 16'h0011, "frame cut after 23 bits");
    spi_write(7'h09, 16'h0044);
    check_reg(7'h09, 16'h0044, "good write after aborted ones");
    frame_begin;
    clock_bits({24'd0, 1'b1, 7'h00}, 8);
    clock_bits(32'd0, 4);
    frame_end;
    check_reg(7'h00, 16'h5052, "read after an aborted read");

    // clocks after the last data bit are ignored
    frame_begin;
    clock_bits({8'd0, 1'b0, 7'h09, 16'h0066}, 24);
    clock_bits(32'hFFFFFFFF, 8);
    for (i = 0; i < 3; i = i + 1)
      clock_bits(32'h09090909, 32);
    frame_end;
    check_reg(7'h09, 16'h0066, "write with 104 extra clocks");
    frame_begin;
    clock_bits({24'd0, 1'b1, 7'h00}, 8);
    clock_bits(32'd0, 32);
    expect_equal(miso_bits[23:8], 16'h5052, "read data with extra clocks");
    expect_equal(miso_bits[7:0], 8'h00, "miso low after the data");
    frame_end;

    // RST_N RISING INSIDE A FRAME
    rst_pad_n = 1'b0;
    #100;
    frame_begin;
    clock_bits(32'h0000FFFF, 6);
    rst_pad_n = 1'b1;
    clock_bits({8'd0, 1'b0, 7'h09, 16'h0077}, 24);
    frame_end;
    check_reg(7'h09, 16'h0028, "frame across rst_n rise ignored");
    spi_write(7'h09, 16'h0088);
    check_reg(7'h09, 16'h0088, "first frame after rst_n");

    // a frame with cs_n low since before rst_n rose is ignored
    rst_pad_n = 1'b0;
    spi_cs_n = 1'b0;
    #100;
    rst_pad_n = 1'b1;
    #25;
    clock_bits({8'd0, 1'b0, 7'h09, 16'h0099}, 24);
    frame_end;
    check_reg(7'h09, 16'h0028, "frame with cs_n low through reset");

    if (errors == 0)
      $display("spi_reg: %0d passed, 0 failed", checks);
    else
      $display("spi_reg: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
