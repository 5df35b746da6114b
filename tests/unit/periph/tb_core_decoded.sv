// DECODED and IRQ_STATUS bit 5 around decoder and output soft resets on the integrated core.
`timescale 1ns/1ps
module tb_core_decoded;

  reg clk = 1'b0;
  always #4.235 clk = ~clk;
  reg evt_clk = 1'b0;
  always #5.0 evt_clk = ~evt_clk;

  localparam real CYCLE = 8.47;

  reg        rst_n = 1'b1;
  reg        evt_valid = 1'b0;
  reg [15:0] evt_data = 16'd0;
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
    .evt_valid (evt_valid), .evt_data (evt_data),
    .out_clk (out_clk), .out_valid (out_valid), .out_frame (out_frame), .out_data (out_data),
    .spi_sclk (spi_sclk), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso),
    .irq (irq), .lock (lock), .scan_en (1'b0), .test_mode (1'b0)
  );

  integer errors = 0;
  integer checks = 0;

  task expect_equal(input [31:0] got, input [31:0] want, input [8*64-1:0] what);
    begin
      checks = checks + 1;
      if (got !== want) begin
        errors = errors + 1;
        $display("FAIL %0s: got %0d want %0d at %0t", what, got, want, $time);
      end
    end
  endtask

  // SPI HOST, 20 MHz
  // Rising edge k of a frame comes 50 k ns after spi_cs_n falls.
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

  // write whose 24th rising edge comes at edge_time
  task spi_write_at(input [6:0] addr, input [15:0] data, input real edge_time);
    begin
      if (edge_time - 1200.0 < $realtime) begin
        errors = errors + 1;
        $display("FAIL write to 0x%02h due before now at %0t", addr, $time);
      end else begin
        #(edge_time - 1200.0 - $realtime);
      end
      spi_write(addr, data);
    end
  endtask

  // CASE FILES
  // The stream of the output case: order 4 at 20 ns, a clean channel.
  reg [31:0] cfg [0:31];
  reg [31:0] events [0:16383];
  reg [7:0]  frames [0:2047];
  integer    event_count;
  integer    frame_count;

  // EVENT DRIVER
  reg     stream_on = 1'b0;
  integer event_index = 0;
  integer countdown = 0;

  always @(posedge evt_clk) begin
    #1;
    evt_valid <= 1'b0;
    if (stream_on && event_index < event_count) begin
      countdown = countdown - 1;
      if (countdown <= 0) begin
        evt_valid <= 1'b1;
        evt_data  <= events[event_index][15:0];
        event_index = event_index + 1;
        if (event_index < event_count)
          countdown = events[event_index][31:16];
      end
    end
  end

  // HAND-OVERS
  // Each hand-over to the decoder times the resets of its codeword.
  integer handovers = 0;
  real    handover_time [1:8];

  always @(posedge clk)
    if (u_core.ho_valid && handovers < 8) begin
      handovers = handovers + 1;
      handover_time[handovers] = $realtime;
    end

  // words pushed by the decoder
  integer pushes = 0;
  integer pushes_before;

  always @(posedge clk)
    if (u_core.push_valid)
      pushes = pushes + 1;

  // OUTPUT MONITOR
  reg [7:0] codeword [0:126];
  integer   bytes = 0;
  integer   starts = 0;
  integer   whole = 0;
  integer   matched = 0;
  real      first_byte_time [1:8];
  integer   frame_index;
  integer   byte_index;
  reg       same;

  always @(posedge out_frame)
    if (starts < 8)
      first_byte_time[starts + 1] = $realtime;

  always @(negedge out_clk) begin
    if (out_valid === 1'b1) begin
      if (out_frame) begin
        if (bytes != 0) begin
          errors = errors + 1;
          $display("FAIL codeword %0d cut after %0d bytes at %0t", starts, bytes, $time);
        end
        starts = starts + 1;
        bytes = 0;
      end
      codeword[bytes] = out_data;
      bytes = bytes + 1;
      if (bytes == 127) begin
        whole = whole + 1;
        for (frame_index = 0; frame_index < frame_count; frame_index = frame_index + 1) begin
          same = 1'b1;
          for (byte_index = 0; byte_index < 127; byte_index = byte_index + 1)
            if (frames[frame_index * 127 + byte_index] !== codeword[byte_index])
              same = 1'b0;
          if (same)
            matched = matched + 1;
        end
        bytes = 0;
      end
    end else if (bytes != 0) begin
      errors = errors + 1;
      $display("FAIL codeword %0d cut after %0d bytes at %0t", starts, bytes, $time);
      bytes = 0;
    end
  end

  // PHASES
  reg [15:0] value;
  real       edge_time;
  real       offset;
  integer    landed;
  integer    index;
  reg [8*40-1:0] what;

  // DECODED counted on from its last read, then IRQ_STATUS bit 5, which is
  // cleared for the next codeword
  reg [15:0] decoded_last = 16'd0;

  task expect_counts(input integer added, input integer irq_bit, input [8*48-1:0] what);
    begin
      spi_read(7'h16, value);
      expect_equal(value - decoded_last, added, {what, ": DECODED increase"});
      decoded_last = value;
      spi_read(7'h0D, value);
      expect_equal(value[5], irq_bit, {what, ": IRQ_STATUS bit 5"});
      spi_write(7'h0D, 16'h003F);
    end
  endtask

  initial begin
    $readmemh("tests/cases/output.cfg", cfg);
    event_count = cfg[7];
    frame_count = cfg[9];
    if (event_count > 16384)
      event_count = 16384;
    $readmemh("tests/cases/output.evt", events, 0, event_count - 1);
    $readmemh("tests/cases/output.frm", frames, 0, frame_count * 127 - 1);
    countdown = events[0][31:16];

    #1;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #200;

    // order 4 at 80 units, one iteration, 1,024-slot windows
    spi_write(7'h04, cfg[0][15:0]);
    spi_write(7'h06, 16'h0001);
    spi_write(7'h08, 16'h0001);
    spi_write(7'h09, cfg[2][15:0]);
    spi_write(7'h0A, cfg[3][15:0]);
    spi_write(7'h0B, cfg[4][15:0]);
    spi_write(7'h13, cfg[6][15:0]);
    spi_write(7'h01, 16'h0001);
    #1000;
    stream_on = 1'b1;

    // codeword 1 undisturbed: the delay from hand-over to first byte
    wait (starts == 1 && bytes == 0 && whole == 1);
    offset = first_byte_time[1] - handover_time[1];
    $display("note: first byte %0.0f cycles after the hand-over", offset / CYCLE);
    #2000;
    expect_counts(1, 1, "codeword 1 sent whole");
    expect_equal(matched, 1, "codeword 1 bytes equal a sent frame");

    // codewords 2 to 4: decoder reset landing 1.5, 3.5 and 5.5 cycles
    // before the first byte, after the last word was pushed
    for (index = 2; index <= 4; index = index + 1) begin
      wait (handovers == index);
      edge_time = handover_time[index] + offset - (2.0 * index - 2.5) * CYCLE;
      spi_write_at(7'h02, 16'h0002, edge_time);
      wait (whole == index || starts > index);
      landed = $rtoi((first_byte_time[index] - edge_time) / CYCLE);
      $display("note: decoder reset landed %0d cycles before the first byte of codeword %0d",
               landed, index);
      expect_equal(landed >= 1 && landed <= 6, 1, "decoder reset 1 to 6 cycles before the byte");
      #2000;
      $sformat(what, "codeword %0d kept by the decoder reset", index);
      expect_equal(whole, index, {what, ": sent whole"});
      expect_equal(matched, index, {what, ": bytes equal a sent frame"});
      expect_counts(1, 1, what);
    end

    // codeword 5: output reset 500 cycles before the first byte, while the
    // decoder still pushes its words
    wait (handovers == 5);
    pushes_before = pushes;
    edge_time = handover_time[5] + offset - 500.0 * CYCLE;
    spi_write_at(7'h02, 16'h0004, edge_time);
    $display("note: output reset after %0d of 32 words", pushes - pushes_before);
    expect_equal(pushes - pushes_before > 0 && pushes - pushes_before < 32, 1,
                 "output reset while codeword 5 is pushed");
    #(offset - 500.0 * CYCLE + 3000.0);
    expect_equal(starts, 4, "codeword 5 discarded by the output reset");
    expect_counts(0, 0, "codeword 5 discarded by the output reset");

    // codeword 6 undisturbed
    wait (handovers == 6);
    #(offset + 254.0 * CYCLE + 2000.0);
    expect_equal(whole, 5, "codeword 6 sent whole");
    expect_equal(matched, 5, "codeword 6 bytes equal a sent frame");
    expect_counts(1, 1, "codeword 6 after the resets");

    if (errors == 0)
      $display("core_decoded: %0d passed, 0 failed", checks);
    else
      $display("core_decoded: %0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

  // time limit
  initial begin
    #2000000;
    $display("FAIL time limit: %0d hand-overs, %0d codewords", handovers, whole);
    $display("core_decoded: %0d passed, %0d failed", checks - errors, errors + 1);
    $finish;
  end

endmodule
