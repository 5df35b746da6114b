// Memory BIST of the ppmrx_chip netlist, started and read over SPI at the pads.
`timescale 1ns/1ps
module bist_tb;

  localparam real CLK_HALF = 4.235;
  localparam real SPI_HALF = 25.0;
  localparam      TIMEOUT_CYCLES = 20000;

  reg         clk = 1'b0;
  reg         evt_clk = 1'b0;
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
    .evt_valid (1'b0),
    .evt_data  (16'd0),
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
  always #5.0 evt_clk = ~evt_clk;

  // Planted macro faults for the refusal run, empty otherwise
  `include "fault.vh"

  integer errors = 0;

  task check(input [15:0] got, input [15:0] want, input [8*32-1:0] what);
    begin
      if (got !== want) begin
        errors = errors + 1;
        $display("ERROR %0s: read %h, expected %h at %0d ns", what, got, want, $time);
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

  // QUIET PORTS
  // Nothing may leave the output port and lock stays low while the test runs.
  reg running = 1'b0;

  always @(negedge out_clk) begin
    if (running && (out_valid !== 1'b0 || lock !== 1'b0)) begin
      errors = errors + 1;
      $display("ERROR out_valid %b lock %b during BIST at %0d ns", out_valid, lock, $time);
    end
  end

  // SEQUENCE
  reg [15:0] value;
  reg [15:0] status;
  integer    cycles = 0;
  integer    polls;

  always @(posedge clk)
    if (running)
      cycles = cycles + 1;

  initial begin
    #0.5;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #200;

    spi_read(7'h00, value);
    check(value, 16'h5052, "ID");
    spi_write(7'h0E, 16'h0010);
    spi_write(7'h18, 16'h0001);
    running = 1'b1;
    spi_read(7'h18, value);
    check(value, 16'h0001, "BIST_CONTROL while running");
    spi_read(7'h0C, value);
    check(value & 16'h0008, 16'h0008, "STATUS BIST busy");

    status = 16'h0000;
    polls = 0;
    while (!status[15] && cycles < TIMEOUT_CYCLES) begin
      #10000;
      spi_read(7'h19, status);
      polls = polls + 1;
    end
    running = 1'b0;
    $display("BIST_STATUS %h by core cycle %0d, %0d polls", status, cycles, polls);
    check(status, 16'h8000, "BIST_STATUS");

    check({15'd0, irq}, 16'h0001, "irq at BIST done");
    spi_read(7'h0D, value);
    check(value, 16'h0010, "IRQ_STATUS");
    spi_read(7'h18, value);
    check(value, 16'h0000, "BIST_CONTROL after the test");
    spi_read(7'h0C, value);
    check(value & 16'h0008, 16'h0000, "STATUS BIST busy after the test");

    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL %0d errors", errors);
    $finish;
  end

endmodule
