// Four-state check that no output of ppmrx_chip is unknown after reset.
`timescale 1ns/1ps
module xsim_tb;

  localparam real CLK_HALF = 4.235;
  localparam real EVT_HALF = 5.0;
  localparam real SPI_HALF = 25.0;
  localparam      RESET_NS = 50;             // minimum rst_n length with both clocks running
  localparam      RUN_CYCLES = 3000;

  reg         clk = 1'b0;
  reg         evt_clk = 1'b0;
  reg         evt_valid = 1'b0;
  reg  [15:0] evt_data = 16'd0;
  reg         rst_n;
  reg         spi_sclk = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  wire        out_clk;
  wire        out_valid;
  wire        out_frame;
  wire [7:0]  out_data;
  wire        spi_miso;
  wire        irq;
  wire        lock;

  ppmrx_chip dut (
    .clk       (clk),
    .evt_clk   (evt_clk),
    .evt_valid (evt_valid),
    .evt_data  (evt_data),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_frame (out_frame),
    .out_data  (out_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .lock      (lock),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0)
  );

  always #(CLK_HALF) clk = ~clk;

  // Random events from the first evt_clk edge, ignored until RUN is set
  integer seed = 7;

  initial begin
    #3.1;
    forever begin
      #(EVT_HALF) evt_clk = 1'b1;
      #1.0;
      evt_valid = $random(seed);
      evt_data  = $random(seed);
      #(EVT_HALF - 1.0) evt_clk = 1'b0;
    end
  end

  // OUTPUT WATCH
  // Outputs other than out_clk must be known from 1 ns after rst_n falls.
  // The out_clk divider has no reset and takes its phase at the edge that
  // releases the core reset, so it joins four clk cycles after rst_n rises.
  wire [12:0] reset_outputs = {out_valid, out_frame, out_data, spi_miso, irq, lock};
  reg         watch_reset = 1'b0;
  reg         watch_all = 1'b0;
  integer     unknowns = 0;
  integer     samples = 0;

  task look(input [8*12-1:0] where);
    begin
      samples = samples + 1;
      if ((watch_reset && ^reset_outputs === 1'bx) || (watch_all && out_clk !== 1'b0 && out_clk !== 1'b1)) begin
        if (unknowns < 10)
          $display("UNKNOWN %0s at %0d ns: out_clk %b out_valid %b out_frame %b out_data %b spi_miso %b irq %b lock %b",
                   where, $time, out_clk, out_valid, out_frame, out_data, spi_miso, irq, lock);
        unknowns = unknowns + 1;
      end
    end
  endtask

  always @(reset_outputs or out_clk)
    #0.001 look("change");

  always @(negedge clk)
    look("clk fall");

  // PLANTED UNKNOWN
  // +force_x=PORT drives X into the pad cell of that output, so the watch
  // can be seen to fire.
  reg [8*16-1:0] forced;

  task plant;
    begin
      if ($value$plusargs("force_x=%s", forced)) begin
        $display("FORCE X on %0s at %0d ns", forced, $time);
        case (forced)
          "out_clk":   force dut.u_pad_n10_out_clk.c2p   = 1'bx;
          "out_valid": force dut.u_pad_n15_out_valid.c2p = 1'bx;
          "out_frame": force dut.u_pad_n16_out_frame.c2p = 1'bx;
          "spi_miso":  force dut.u_pad_e11_spi_miso.c2p  = 1'bx;
          "irq":       force dut.u_pad_e12_irq.c2p       = 1'bx;
          "lock":      force dut.u_pad_e14_lock.c2p      = 1'bx;
          default:     $display("FORCE X names no output: %0s", forced);
        endcase
      end
    end
  endtask

  // SPI HOST
  reg [31:0] miso_bits;

  task clock_bits(input [31:0] bits, input integer count);
    integer k;
    begin
      for (k = 0; k < count; k = k + 1) begin
        spi_mosi = bits[count - 1 - k];
        #(SPI_HALF);
        miso_bits = {miso_bits[30:0], spi_miso};
        spi_sclk = 1'b1;
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
    end
  endtask

  task spi_write(input [6:0] address, input [15:0] data);
    begin
      spi_cs_n = 1'b0;
      #(SPI_HALF);
      clock_bits({8'd0, 1'b0, address, data}, 24);
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      #60;
    end
  endtask

  task spi_read(input [6:0] address, output [15:0] data);
    begin
      spi_cs_n = 1'b0;
      miso_bits = 32'd0;
      #(SPI_HALF);
      clock_bits({24'd0, 1'b1, address}, 8);
      clock_bits(32'd0, 24);
      data = miso_bits[15:0];
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      #60;
    end
  endtask

  // SEQUENCE
  // Reset, register traffic, then the intake running on random events.
  reg [15:0] value;
  integer    errors = 0;
  integer    cycle;

  // rst_n is unknown at power-up and falls at 0.5 ns, before the first
  // clock edge, so every asynchronous reset sees its edge.
  initial begin
    #0.5;
    rst_n = 1'b0;
    #1.0;
    watch_reset = 1'b1;
    #(RESET_NS - 1.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1.0;
    watch_all = 1'b1;
    plant;

    spi_read(7'h00, value);
    if (value !== 16'h5052) begin
      errors = errors + 1;
      $display("ERROR ID read %h", value);
    end
    spi_write(7'h0E, 16'h003F);
    spi_read(7'h0E, value);
    if (value !== 16'h003F) begin
      errors = errors + 1;
      $display("ERROR IRQ_MASK read %h", value);
    end
    spi_write(7'h01, 16'h0001);
    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1)
      @(posedge clk);
    spi_read(7'h0C, value);
    $display("STATUS %h", value);
    if (^value === 1'bx) begin
      errors = errors + 1;
      $display("ERROR STATUS read %h", value);
    end

    $display("SAMPLES %0d UNKNOWN %0d ERRORS %0d", samples, unknowns, errors);
    if (unknowns == 0 && errors == 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL");
    $finish;
  end

endmodule
