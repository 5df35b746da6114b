// Memory BIST through SPI on the integrated core, fault free and with a stuck bit.
`timescale 1ns/1ps
module tb_core_bist;

  reg clk = 1'b0;
  always #4.235 clk = ~clk;
  reg evt_clk = 1'b0;
  always #5.0 evt_clk = ~evt_clk;

  reg        rst_n = 1'b1;
  reg        spi_sclk = 1'b0;
  reg        spi_cs_n = 1'b1;
  reg        spi_mosi = 1'b0;
  wire       spi_miso;
  wire       out_clk;
  wire       out_valid;
  wire       out_frame;
  wire [7:0] out_data;
  wire       irq;
  wire       lock;

  ppmrx_core u_core (
    .clk (clk), .evt_clk (evt_clk), .rst_n (rst_n),
    .evt_valid (1'b0), .evt_data (16'd0),
    .out_clk (out_clk), .out_valid (out_valid), .out_frame (out_frame), .out_data (out_data),
    .spi_sclk (spi_sclk), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso),
    .irq (irq), .lock (lock), .scan_en (1'b0), .test_mode (1'b0)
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

  // SPI HOST, 20 MHz
  localparam real HALF = 25.0;
  reg [31:0] miso_bits;

  task clock_bits(input [31:0] bits, input integer count);
    integer k;
    begin
      for (k = 0; k < count; k = k + 1) begin
        spi_mosi = bits[count - 1 - k];
        #(HALF);
        miso_bits = {miso_bits[30:0], spi_miso};
        spi_sclk = 1'b1;
        #(HALF);
        spi_sclk = 1'b0;
      end
    end
  endtask

  task spi_write(input [6:0] addr, input [15:0] data);
    begin
      spi_cs_n = 1'b0;
      #(HALF);
      clock_bits({8'd0, 1'b0, addr, data}, 24);
      #(HALF);
      spi_cs_n = 1'b1;
      #60;
    end
  endtask

  task spi_read(input [6:0] addr, output [15:0] data);
    begin
      spi_cs_n = 1'b0;
      miso_bits = 32'd0;
      #(HALF);
      clock_bits({24'd0, 1'b1, addr}, 8);
      clock_bits(32'd0, 24);
      data = miso_bits[15:0];
      #(HALF);
      spi_cs_n = 1'b1;
      #60;
    end
  endtask

  // nothing leaves the output port while the test runs
  always @(posedge out_clk) begin
    if (u_core.bist_busy && out_valid) begin
      errors = errors + 1;
      $display("FAIL out_valid during BIST at %0t", $time);
    end
  end

  // functional enables are low around every BIST_EN change
  integer func_low_seen = 0;
  always @(posedge clk) begin
    if (u_core.u_a0.bist_en && !u_core.a0_func_en)
      func_low_seen = 1;
  end

  reg [15:0] value;
  reg [15:0] expected_status;
  integer    wait_cycles;

  initial begin
    expected_status = 16'h8000;
    #1;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #200;

    if ($test$plusargs("fault_c1")) begin
      force u_core.u_c1.dout[3] = 1'b1;
      expected_status = 16'h8080;
    end

    spi_read(7'h00, value);
    expect_equal(value, 16'h5052, "ID through the core");
    spi_write(7'h0E, 16'h0010);
    spi_write(7'h18, 16'h0001);
    spi_read(7'h18, value);
    expect_equal(value, 16'h0001, "BIST_CONTROL reads 1 while running");
    spi_read(7'h02, value);
    expect_equal(value, 16'h0000, "SOFT_RESET bits unchanged by BIST");
    expect_equal({u_core.intake_rst, u_core.decoder_rst, u_core.output_rst}, 3'b111,
                 "soft resets held during BIST");

    wait_cycles = 0;
    while (u_core.bist_busy && wait_cycles < 10000) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    #200;
    expect_equal(irq, 1'b1, "BIST done interrupt");
    spi_read(7'h19, value);
    expect_equal(value, expected_status, "BIST_STATUS");
    spi_read(7'h18, value);
    expect_equal(value, 16'h0000, "BIST_CONTROL after the run");
    spi_read(7'h0D, value);
    expect_equal(value, 16'h0010, "IRQ_STATUS BIST done");
    expect_equal(func_low_seen, 1, "functional enable low during BIST");
    expect_equal({u_core.intake_rst, u_core.decoder_rst, u_core.output_rst}, 3'b000,
                 "soft resets released");

    if (errors == 0)
      $display("core_bist: %0d passed, 0 failed", checks);
    else
      $display("core_bist: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
