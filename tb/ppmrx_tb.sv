`timescale 1ns/1ps

module ppmrx_tb;

  // REGISTER MAP
  localparam logic [6:0] ID           = 7'h00;
  localparam logic [6:0] CONTROL      = 7'h01;
  localparam logic [6:0] SOFT_RESET   = 7'h02;
  localparam logic [6:0] MODE         = 7'h03;
  localparam logic [6:0] NEXT_MODE    = 7'h04;
  localparam logic [6:0] APPLY_AT     = 7'h05;
  localparam logic [6:0] APPLY_ARM    = 7'h06;
  localparam logic [6:0] FRAME        = 7'h07;
  localparam logic [6:0] ITER_MAX     = 7'h08;
  localparam logic [6:0] DEAD_TIME    = 7'h09;
  localparam logic [6:0] SYNC         = 7'h0A;
  localparam logic [6:0] HIST_WINDOW  = 7'h0B;
  localparam logic [6:0] STATUS       = 7'h0C;
  localparam logic [6:0] IRQ_STATUS   = 7'h0D;
  localparam logic [6:0] IRQ_MASK     = 7'h0E;
  localparam logic [6:0] REC_MODE     = 7'h0F;
  localparam logic [6:0] SIGNAL       = 7'h10;
  localparam logic [6:0] BACKGROUND   = 7'h11;
  localparam logic [6:0] METRIC       = 7'h12;
  localparam logic [6:0] METRIC_SET   = 7'h13;
  localparam logic [6:0] PHASE        = 7'h14;
  localparam logic [6:0] DROPPED      = 7'h15;
  localparam logic [6:0] DECODED      = 7'h16;
  localparam logic [6:0] ITERATIONS   = 7'h17;
  localparam logic [6:0] BIST_CONTROL = 7'h18;
  localparam logic [6:0] BIST_STATUS  = 7'h19;

  localparam logic [2:0] RESET_INTAKE  = 3'b001;
  localparam logic [2:0] RESET_DECODER = 3'b010;
  localparam logic [2:0] RESET_OUTPUT  = 3'b100;

  localparam logic [15:0] IRQ_DECODED = 16'h0020;
  localparam logic [15:0] IRQ_BIST    = 16'h0010;

  // CASE SIZES
  localparam int EVENT_MAX = 1 << 21;
  localparam int BYTE_MAX = 1 << 17;
  localparam int CODEWORD_BYTES = 127;

  // PADS
  logic clk = 1'b0;
  logic evt_clk = 1'b0;
  logic evt_valid = 1'b0;
  logic [15:0] evt_data = 16'h0000;
  wire out_clk;
  wire out_valid;
  wire out_frame;
  wire [7:0] out_data;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  wire lock;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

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
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // RESULT
  string test_name = "workload";
  int errors = 0;
  bit checks_on = 1'b0;

  // PLANTED SRAM FAULTS
  // +sram_fault_<macro>=ADDRESS:BIT:VALUE:KIND plants a fault in the
  // simulation model of that macro (tb/sram_fault_model.py writes the model
  // of B0 and B1, which signoff/ppmrx_chip.toml names). The bench only reads
  // which macros carry one: BIST must flag exactly those in BIST_STATUS
  // (bits 0 to 9, in the order below, "Register map" in doc/interface.rst).
  localparam int MACRO_COUNT = 10;
  localparam string MACRO_NAMES [MACRO_COUNT] = '{"a0", "a1", "a2", "a3", "b0", "b1", "c0", "c1", "hist", "out"};
  logic [15:0] bist_faults = 16'h0000;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (%s, at %0.3f us)", message, test_name, $realtime / 1000.0);
    if (errors >= 6) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    errors++;
    $display("BENCH FAIL: %s (%s, at %0.3f us)", message, test_name, $realtime / 1000.0);
    $finish;
  endfunction

  bit verbose = 1'b0;

  function automatic void note(input string message);
    $display("note: %s (at %0.3f us)", message, $realtime / 1000.0);
  endfunction

  // CLOCKS
  realtime clk_period = 8.47;
  realtime evt_low = 5.001;
  realtime evt_high = 5.002;
  bit clk_enable = 1'b0;
  bit evt_enable = 1'b0;
  realtime clk_first_edge = -1.0;
  realtime evt_first_edge = -1.0;
  longint clk_cycles = 0;
  realtime clk_edge_time = -1.0;

  always begin
    if (!clk_enable)
      wait (clk_enable);
    #(clk_period / 2.0) clk = 1'b1;
    #(clk_period / 2.0) clk = 1'b0;
  end

  always begin
    if (!evt_enable)
      wait (evt_enable);
    #(evt_low) evt_clk = 1'b1;
    #(evt_high) evt_clk = 1'b0;
  end

  always @(posedge clk) begin
    clk_cycles++;
    clk_edge_time = $realtime;
    if (clk_first_edge < 0.0)
      clk_first_edge = $realtime;
  end

  always @(posedge evt_clk)
    if (evt_first_edge < 0.0)
      evt_first_edge = $realtime;

  function automatic realtime cycles_ns(input real cycles);
    return cycles * clk_period;
  endfunction

  // CASE FILES
  logic [31:0] cfg [0:31];
  logic [31:0] event_memory [0:EVENT_MAX-1];
  logic [8:0] expected_memory [0:BYTE_MAX-1];
  logic [7:0] frame_memory [0:BYTE_MAX-1];
  int event_count = 0;
  int expected_count = 0;
  int frame_count = 0;
  bit exact_mode = 1'b1;
  bit case_loaded = 1'b0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string base;
    base = {"tests/cases/", test_name};
    if (!file_exists({base, ".cfg"}))
      fatal({"missing ", base, ".cfg"});
    $readmemh({base, ".cfg"}, cfg);
    event_count = cfg[7];
    expected_count = cfg[8];
    frame_count = cfg[9];
    if (event_count > EVENT_MAX || expected_count > BYTE_MAX || frame_count * CODEWORD_BYTES > BYTE_MAX)
      fatal("case larger than the bench memories");
    if (event_count > 0) begin
      if (!file_exists({base, ".evt"}))
        fatal({"missing ", base, ".evt"});
      $readmemh({base, ".evt"}, event_memory, 0, event_count - 1);
    end
    if (expected_count > 0) begin
      if (!file_exists({base, ".exp"}))
        fatal({"missing ", base, ".exp"});
      $readmemh({base, ".exp"}, expected_memory, 0, expected_count - 1);
    end
    if (frame_count > 0) begin
      if (!file_exists({base, ".frm"}))
        fatal({"missing ", base, ".frm"});
      $readmemh({base, ".frm"}, frame_memory, 0, frame_count * CODEWORD_BYTES - 1);
    end
    if (cfg[10] > 4)
      fatal("more than four mode changes in the case");
    case_loaded = 1'b1;
  endtask

  // MODE ARITHMETIC
  function automatic int mode_width(input logic [15:0] mode);
    int width;
    width = mode[9:0];
    if (width < 80)
      width = 80;
    if (width > 640)
      width = 640;
    return width;
  endfunction

  function automatic int mode_order(input logic [15:0] mode);
    return 4 << mode[11:10];
  endfunction

  function automatic logic [15:0] mode_clamped(input logic [15:0] mode);
    return {4'h0, mode[11:10], 10'(mode_width(mode))};
  endfunction

  function automatic realtime slot_ns(input logic [15:0] mode);
    return mode_width(mode) * 0.25;
  endfunction

  function automatic realtime frame_ns(input logic [15:0] mode);
    int bits;
    int symbols;
    bits = 2 + mode[11:10];
    symbols = (2048 + bits - 1) / bits;
    return mode_order(mode) * (16 + symbols) * slot_ns(mode);
  endfunction

  function automatic realtime marker_ns(input logic [15:0] mode);
    return 16 * mode_order(mode) * slot_ns(mode);
  endfunction

  function automatic realtime window_ns(input logic [15:0] mode);
    return (1 << (10 + cfg[4][2:0])) * slot_ns(mode);
  endfunction

  // longest frame and decode over the modes of the case
  function automatic realtime longest_frame_ns();
    realtime longest;
    longest = frame_ns(cfg[0]);
    for (int i = 0; i < cfg[10]; i++)
      if (frame_ns(cfg[12 + 2 * i]) > longest)
        longest = frame_ns(cfg[12 + 2 * i]);
    return longest;
  endfunction

  function automatic realtime decode_ns();
    int iterations;
    iterations = (cfg[1][3:0] == 0) ? 1 : cfg[1][3:0];
    return cycles_ns(iterations * 6000.0 + 2000.0);
  endfunction

  // EVENT DRIVER
  localparam int STREAM_IDLE = 0;
  localparam int STREAM_ARMED = 1;
  localparam int STREAM_RUNNING = 2;
  localparam int STREAM_DONE = 3;

  int stream_state = STREAM_IDLE;
  int event_index = 0;
  int countdown = 0;
  longint stream_total = 0;
  longint stream_elapsed = 0;
  bit junk_enable = 1'b1;
  bit scan_zero = 1'b0;             // scan_in[7:0] held low
  bit stream_stopped = 1'b0;
  realtime first_event_time = -1.0;
  realtime last_event_time = -1.0;

  // Events are launched just after a rising edge and sampled at the next one.
  always @(posedge evt_clk) begin
    if (stream_state == STREAM_ARMED) begin
      stream_state = STREAM_RUNNING;
      stream_elapsed = 0;
      countdown = event_memory[0][31:16];
    end
    if (stream_state == STREAM_RUNNING) begin
      stream_elapsed++;
      countdown--;
      if (countdown <= 0) begin
        evt_valid <= 1'b1;
        evt_data <= event_memory[event_index][15:0];
        if (event_index == 0)
          first_event_time = $realtime;
        event_index++;
        if (event_index < event_count) begin
          countdown = event_memory[event_index][31:16];
        end else begin
          stream_state = STREAM_DONE;
          last_event_time = $realtime;
        end
      end else begin
        evt_valid <= 1'b0;
        evt_data <= 16'($urandom);
      end
    end else if (junk_enable) begin
      evt_valid <= 1'($urandom);
      evt_data <= 16'($urandom) & (scan_zero ? 16'hFF00 : 16'hFFFF);
    end else begin
      evt_valid <= 1'b0;
      evt_data <= 16'($urandom);
    end
  end

  // SPI HOST
  realtime spi_half = 25.0;
  realtime cs_rise_time = -1000.0;
  realtime spi_last_edge = 0.0;
  realtime spi_read_time = 0.0;
  bit spi_busy = 1'b0;
  bit spi_reserved = 1'b0;
  bit spi_jitter = 1'b1;
  bit miso_window = 1'b0;
  logic spi_samples [1:64];

  task automatic spi_acquire(input bit priority_access);
    forever begin
      if (!spi_busy && (priority_access || !spi_reserved))
        break;
      #(10.0);
    end
    spi_busy = 1'b1;
  endtask

  task automatic spi_release();
    spi_busy = 1'b0;
  endtask

  // One frame of mode 0: head bits first, random filler after, miso sampled
  // just before each rising edge. trail is from the last rising edge to the
  // rise of spi_cs_n.
  task automatic spi_frame(input int clocks, input logic [31:0] head, input int head_bits,
                           input bit read_frame, input realtime trail);
    realtime since;
    realtime edge_8;
    since = $realtime - cs_rise_time;
    if (since < 50.0)
      #(50.0 - since);
    if (spi_jitter)
      #($urandom_range(0, 8470) / 1000.0);
    spi_cs_n = 1'b0;
    edge_8 = $realtime;
    for (int k = 1; k <= clocks; k++) begin
      spi_mosi = (k <= head_bits) ? head[head_bits - k] : 1'($urandom);
      #(spi_half);
      if (k == 33)
        miso_window = 1'b0;
      spi_samples[k] = spi_miso;
      if (read_frame && k == 16)
        miso_window = 1'b1;
      spi_sclk = 1'b1;
      spi_last_edge = $realtime;
      if (k == 8)
        edge_8 = $realtime;
      if (k == 16)
        spi_read_time = (edge_8 + $realtime) / 2.0;
      if (k < clocks) begin
        #(spi_half);
        spi_sclk = 1'b0;
      end
    end
    if (clocks == 0) begin
      #(trail);
      spi_cs_n = 1'b1;
    end else if (trail < spi_half) begin
      #(trail);
      spi_cs_n = 1'b1;
      #(spi_half - trail);
      spi_sclk = 1'b0;
    end else begin
      #(spi_half);
      spi_sclk = 1'b0;
      #(trail - spi_half);
      spi_cs_n = 1'b1;
    end
    cs_rise_time = $realtime;
    miso_window = 1'b0;
    spi_mosi = 1'($urandom);
  endtask

  task automatic check_read_idle_bits(input int clocks, input logic [6:0] address);
    for (int k = 1; k <= clocks; k++)
      if ((k <= 16 || k >= 33) && spi_samples[k] !== 1'b0) begin
        fail($sformatf("spi_miso high at edge %0d of a read of 0x%02h, outside read data", k, address));
        break;
      end
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    spi_acquire(1'b0);
    spi_frame(24, {8'h00, 1'b0, address, value}, 24, 1'b0, 25.0);
    spi_release();
  endtask

  task automatic reg_read_at(input logic [6:0] address, output logic [15:0] value, output realtime when);
    spi_acquire(1'b0);
    spi_frame(32, {24'h000000, 1'b1, address}, 8, 1'b1, 25.0);
    when = spi_read_time;
    for (int k = 17; k <= 32; k++)
      value[32 - k] = spi_samples[k];
    check_read_idle_bits(32, address);
    spi_release();
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [15:0] value);
    realtime when;
    reg_read_at(address, value, when);
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [15:0] expected,
                            input logic [15:0] mask, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                     what, address, value, expected, mask));
  endtask

  // The model takes 100 empty entries after the last event, which close the
  // last frame, and then stops. RUN is cleared to match: the write's last
  // clock comes about 95 evt_clk cycles after the last event, and the
  // write acts within 8 core cycles and the evt_clk synchronizer.
  localparam int STOP_LEAD = 22;

  initial begin : stream_stop
    wait (stream_state == STREAM_RUNNING);
    wait (stream_total - stream_elapsed <= 300);
    spi_reserved = 1'b1;
    wait (stream_total - stream_elapsed <= STOP_LEAD);
    spi_acquire(1'b1);
    stream_stopped = 1'b1;
    spi_jitter = 1'b0;
    spi_frame(24, {8'h00, 1'b0, CONTROL, 16'(cfg[5] & 32'hFFFE)}, 24, 1'b0, 25.0);
    spi_jitter = 1'b1;
    spi_release();
    spi_reserved = 1'b0;
  end

  // SPI PIN CHECKS
  always @(posedge spi_miso)
    if (checks_on && !miso_window)
      fail("spi_miso rose outside read data");

  always @(posedge spi_cs_n) begin
    #(20.0);
    if (checks_on && spi_cs_n && spi_miso !== 1'b0)
      fail("spi_miso high with spi_cs_n high");
  end

  // OUTPUT MONITOR
  int cut_allowed = 0;
  bit quiet_required = 1'b0;
  bit lock_low_required = 1'b0;
  bit in_codeword = 1'b0;
  int codeword_bytes = 0;
  logic [7:0] codeword_buffer [0:CODEWORD_BYTES-1];
  int expected_index = 0;
  int codewords_received = 0;
  int codeword_starts = 0;
  int cuts = 0;
  int last_frame = -1;
  int reset_serial = 0;
  int serial_at_last_codeword = 0;
  int expected_next_frame = -1;
  realtime codeword_start_time = 0.0;

  function automatic bit frame_matches(input int index);
    for (int b = 0; b < CODEWORD_BYTES; b++)
      if (frame_memory[index * CODEWORD_BYTES + b] !== codeword_buffer[b])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void codeword_complete();
    int found;
    int best;
    int best_errors;
    int bit_errors;
    found = -1;
    if (exact_mode) begin
      found = codewords_received;
    end else begin
      for (int j = last_frame + 1; j < frame_count && found < 0; j++)
        if (frame_matches(j))
          found = j;
      if (found < 0) begin
        best = 0;
        best_errors = 1 << 30;
        for (int j = 0; j < frame_count; j++) begin
          bit_errors = 0;
          for (int b = 0; b < CODEWORD_BYTES; b++)
            bit_errors += $countones(frame_memory[j * CODEWORD_BYTES + b] ^ codeword_buffer[b]);
          if (bit_errors < best_errors) begin
            best_errors = bit_errors;
            best = j;
          end
        end
        fail($sformatf("codeword %0d matches no frame after frame %0d (nearest frame %0d, %0d bit errors)",
                       codewords_received, last_frame, best, best_errors));
      end else begin
        if (serial_at_last_codeword == reset_serial && last_frame >= 0 && found != last_frame + 1)
          fail($sformatf("codeword of frame %0d follows frame %0d with no reset between", found, last_frame));
        if (expected_next_frame >= 0 && found != expected_next_frame)
          fail($sformatf("codeword of frame %0d received, expected frame %0d", found, expected_next_frame));
        expected_next_frame = -1;
        last_frame = found;
      end
    end
    serial_at_last_codeword = reset_serial;
    if (verbose)
      note($sformatf("codeword %0d (frame %0d) received from %0.3f us", codewords_received, found,
                     codeword_start_time / 1000.0));
    codewords_received++;
  endfunction

  // Outputs launched at a rising edge of out_clk hold until the next one,
  // so the falling edge sees what the host takes at the next rising edge.
  always @(negedge out_clk) begin
    if (checks_on) begin
      if (out_valid !== 1'b1) begin
        if (in_codeword) begin
          if (cut_allowed > 0) begin
            cuts++;
            note($sformatf("codeword cut after %0d bytes by a reset", codeword_bytes));
          end else begin
            fail($sformatf("out_valid fell after %0d bytes of a codeword", codeword_bytes));
          end
          in_codeword = 1'b0;
        end
      end else begin
        if (quiet_required)
          fail("out_valid high while the output port must be quiet");
        if (out_frame === 1'b1) begin
          if (in_codeword)
            fail($sformatf("out_frame at byte %0d of a codeword", codeword_bytes));
          in_codeword = 1'b1;
          codeword_bytes = 0;
          codeword_starts++;
          codeword_start_time = $realtime;
        end
        if (!in_codeword) begin
          fail("byte sent without out_frame and outside a codeword");
        end else begin
          if (exact_mode) begin
            if (expected_index >= expected_count)
              fail($sformatf("byte 0x%02h beyond the %0d expected bytes", out_data, expected_count));
            else if ({out_frame, out_data} !== expected_memory[expected_index])
              fail($sformatf("byte %0d (codeword %0d byte %0d): got frame %0b data 0x%02h, expected frame %0b data 0x%02h",
                             expected_index, expected_index / CODEWORD_BYTES, codeword_bytes,
                             out_frame, out_data, expected_memory[expected_index][8],
                             expected_memory[expected_index][7:0]));
            expected_index++;
          end
          codeword_buffer[codeword_bytes] = out_data;
          codeword_bytes++;
          if (codeword_bytes == CODEWORD_BYTES) begin
            in_codeword = 1'b0;
            codeword_complete();
          end
        end
      end
    end
  end

  // OUTPUT PIN TIMING
  realtime out_rise_time = -1.0;
  realtime rst_fall_time = -1.0;
  realtime rst_rise_time = -1.0;
  longint out_rise_clk = 0;
  bit out_period_known = 1'b0;
  int out_rises_in_reset = 0;
  longint clk_at_reset = 0;
  longint first_clk_after_release = -1;
  bit release_on_edge = 1'b0;         // rst_n rose with a clk edge
  longint out_period;

  // The divider takes its phase at the third clk edge after rst_n rises, so
  // the one period that starts at the first of those edges may last three
  // cycles. If rst_n rose together with a clk edge, either edge may count as
  // the first.
  function automatic bit stretch_allowed(input longint start_clk, input longint cycles);
    return cycles == 3 && (start_clk == first_clk_after_release
                           || (release_on_edge && start_clk == first_clk_after_release - 1));
  endfunction

  always @(posedge out_clk) begin
    out_rise_time = $realtime;
    if (!rst_n)
      out_rises_in_reset++;
    out_period = clk_cycles - out_rise_clk;
    if (checks_on && out_period_known && out_period != 2 && !stretch_allowed(out_rise_clk, out_period))
      fail($sformatf("out_clk period of %0d clk cycles", out_period));
    out_rise_clk = clk_cycles;
    out_period_known = rst_n;
    check_out_clk_phase();
  end

  // With the phase set at the third clk edge after rst_n rises, out_clk is
  // low after that edge and rises at the fourth, sixth and so on. A release
  // in the same time step as a clk edge leaves the count open by one edge,
  // so its phase is not checked.
  bit phase_checked = 1'b1;

  function automatic void check_out_clk_phase();
    longint since_first;
    if (!checks_on || !rst_n || phase_checked || release_on_edge || first_clk_after_release < 0)
      return;
    since_first = clk_cycles - first_clk_after_release;
    if (since_first < 2)
      return;
    phase_checked = 1'b1;
    if (since_first % 2 == 0)
      fail($sformatf("out_clk rose at clk edge %0d after rst_n rose, expected at edge 4 and every second edge after",
                     since_first + 1));
  endfunction

  always @(out_valid or out_frame or out_data) begin : output_timing
    realtime changed;
    changed = $realtime;
    #(0.001);
    if (checks_on && rst_n && rst_fall_time != changed && rst_rise_time != changed
        && out_rise_time != changed)
      fail("out_valid, out_frame or out_data changed away from a rising edge of out_clk");
  end

  // RESET PIN CHECKS
  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    out_rises_in_reset = 0;
    clk_at_reset = clk_cycles;
    out_period_known = 1'b0;
    #(1.0);
    if (checks_on && !rst_n && (out_valid !== 1'b0 || lock !== 1'b0 || irq !== 1'b0 || spi_miso !== 1'b0))
      fail("out_valid, lock, irq or spi_miso not low 1 ns after rst_n fell");
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    if (checks_on && clk_cycles - clk_at_reset >= 6 && out_rises_in_reset == 0)
      fail("out_clk stopped while rst_n was low");

    // count the edges after every process of this time step has run
    #(0.001);
    first_clk_after_release = clk_cycles + 1;
    release_on_edge = clk_edge_time == rst_rise_time;
    phase_checked = 1'b0;
  end

  always @(posedge out_valid or posedge lock or posedge irq)
    if (checks_on && !rst_n && $realtime > rst_fall_time)
      fail("out_valid, lock or irq rose while rst_n was low");

  always @(posedge lock) begin
    if (checks_on && lock_low_required)
      fail("lock rose while it must stay low");
    reset_serial++;
  end

  // In runs against RUN.frm the channel is clean, so lock may only fall on
  // a reset, BIST or a forced search.
  int lock_drop_allowed = 0;

  always @(negedge lock)
    if (checks_on && !exact_mode && rst_n && lock_drop_allowed == 0)
      fail("lock fell with no reset, BIST or forced search");

  task automatic allow_lock_drop(input realtime duration);
    lock_drop_allowed++;
    fork
      begin
        #(duration);
        lock_drop_allowed--;
      end
    join_none
  endtask

  // INTERRUPT TIMES
  int irq_rises = 0;
  realtime irq_rise_time = 0.0;
  realtime irq_fall_time = 0.0;

  always @(posedge irq) begin
    irq_rises++;
    irq_rise_time = $realtime;
  end

  always @(negedge irq)
    irq_fall_time = $realtime;

  // COMMON STEPS
  task automatic start_clocks();
    fork
      begin
        #($urandom_range(0, 10000) / 1000.0);
        evt_enable = 1'b1;
      end
      begin
        #($urandom_range(0, 8470) / 1000.0);
        clk_enable = 1'b1;
      end
    join
  endtask

  task automatic release_reset();
    rst_n = 1'b1;
    #(25.0);
  endtask

  // First access after rst_n: cs_n falls 25 ns after the release.
  task automatic first_access_read(input logic [6:0] address, output logic [15:0] value);
    spi_acquire(1'b1);
    spi_jitter = 1'b0;
    spi_frame(32, {24'h000000, 1'b1, address}, 8, 1'b1, 25.0);
    spi_jitter = 1'b1;
    for (int k = 17; k <= 32; k++)
      value[32 - k] = spi_samples[k];
    check_read_idle_bits(32, address);
    spi_release();
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(ID, 16'h5052, 16'hFFFF, what);
    reg_expect(CONTROL, 16'h0000, 16'hFFFF, what);
    reg_expect(SOFT_RESET, 16'h0000, 16'hFFFF, what);
    reg_expect(MODE, 16'h0C50, 16'hFFFF, what);
    reg_expect(NEXT_MODE, 16'h0C50, 16'hFFFF, what);
    reg_expect(APPLY_ARM, 16'h0000, 16'hFFFF, what);
    reg_expect(FRAME, 16'h0000, 16'hFFFF, what);
    reg_expect(ITER_MAX, 16'h0006, 16'hFFFF, what);
    reg_expect(STATUS, 16'h0000, 16'hFFFF, what);
    reg_expect(IRQ_STATUS, 16'h0000, 16'hFFFF, what);
    reg_expect(IRQ_MASK, 16'h0000, 16'hFFFF, what);
    reg_expect(DROPPED, 16'h0000, 16'hFFFF, what);
    reg_expect(DECODED, 16'h0000, 16'hFFFF, what);
    reg_expect(BIST_CONTROL, 16'h0000, 16'hFFFF, what);
    reg_expect(BIST_STATUS, 16'h0000, 16'hFFFF, what);
  endtask

  task automatic chip_reset(input realtime low_time);
    cut_allowed++;
    reset_serial++;
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;
    reset_serial++;
    fork
      begin
        #(3000.0);
        cut_allowed--;
      end
    join_none
  endtask

  task automatic soft_reset(input logic [2:0] units);
    allow_lock_drop(5000.0);
    cut_allowed++;
    reset_serial++;
    reg_write(SOFT_RESET, {13'h0000, units});
    if (verbose)
      note($sformatf("soft reset %03b written", units));
    fork
      begin
        #(cycles_ns(40.0));
        reset_serial++;
        #(3000.0);
        cut_allowed--;
      end
    join_none
  endtask

  task automatic configure(input bit start_stream, input logic [15:0] irq_mask);
    reg_write(NEXT_MODE, cfg[0]);
    reg_write(APPLY_ARM, 16'h0001);
    reg_write(ITER_MAX, cfg[1]);
    reg_write(DEAD_TIME, cfg[2]);
    reg_write(SYNC, cfg[3]);
    reg_write(HIST_WINDOW, cfg[4]);
    reg_write(METRIC_SET, cfg[6]);
    reg_write(IRQ_MASK, irq_mask);
    junk_enable = 1'b0;
    if (stream_stopped)
      reg_write(CONTROL, cfg[5] & 16'hFFFE);
    else
      reg_write(CONTROL, cfg[5]);
    if (start_stream) begin
      if (event_count == 0)
        fatal("the case has no events");
      stream_total = 0;
      for (int i = 0; i < event_count; i++)
        stream_total += event_memory[i][31:16];
      stream_state = STREAM_ARMED;
    end
  endtask

  task automatic wait_lock(input realtime limit, input string what);
    realtime deadline;
    deadline = $realtime + limit;
    while (lock !== 1'b1) begin
      if ($realtime > deadline)
        fatal($sformatf("no lock within %0.1f us %s", limit / 1000.0, what));
      if (stream_state == STREAM_DONE && $realtime > last_event_time + 2000.0)
        fatal({"the event stream ended before lock ", what});
      #(20.0);
    end
  endtask

  task automatic wait_codewords(input int count, input string what);
    realtime deadline;
    int target;
    target = codewords_received + count;
    deadline = $realtime + 2.0 * longest_frame_ns() + decode_ns() + window_ns(cfg[0]) + 50000.0;
    while (codewords_received < target) begin
      if ($realtime > deadline)
        fatal($sformatf("%0d codewords not received %s", count, what));
      if (stream_state == STREAM_DONE && $realtime > last_event_time + decode_ns() + 50000.0)
        fatal({"the event stream ended before the codewords ", what});
      #(100.0);
    end
  endtask

  // A codeword start on the port, seen at its first byte.
  task automatic wait_codeword_start(input string what);
    int starts;
    realtime deadline;
    starts = codeword_starts;
    deadline = $realtime + 2.0 * longest_frame_ns() + decode_ns() + 50000.0;
    while (codeword_starts == starts) begin
      if ($realtime > deadline || stream_state == STREAM_DONE)
        fatal({"no codeword started on the port ", what});
      #(10.0);
    end
  endtask

  // Polls STATUS until the decoder is busy. With bracket, the hand-over lies
  // between the last read that saw it idle and the first that saw it busy.
  task automatic wait_decoder_busy(output realtime handover, output bit bracketed);
    logic [15:0] value;
    realtime when;
    realtime idle_time;
    realtime deadline;
    bit seen_idle;
    seen_idle = 1'b0;
    bracketed = 1'b0;
    deadline = $realtime + 2.0 * longest_frame_ns() + decode_ns();
    forever begin
      reg_read_at(STATUS, value, when);
      if (value[2]) begin
        handover = seen_idle ? (idle_time + when) / 2.0 : when;
        bracketed = seen_idle && (when - idle_time) < 4000.0;
        return;
      end
      seen_idle = 1'b1;
      idle_time = when;
      if ($realtime > deadline || (stream_state == STREAM_DONE && $realtime > last_event_time + 5000.0))
        fatal("the decoder did not start");
    end
  endtask

  task automatic wait_irq_rise(input int rises_before, input realtime limit, input string what);
    realtime deadline;
    deadline = $realtime + limit;
    while (irq_rises == rises_before) begin
      if ($realtime > deadline)
        fatal({"irq did not rise ", what});
      #(10.0);
    end
  endtask

  // irq must follow a register write within this many core cycles of the
  // 24th rising edge: the write takes 8 and the irq register one more.
  localparam int WRITE_CYCLES = 9;

  task automatic check_irq_after_write(input bit level, input string what);
    realtime write_edge;
    write_edge = spi_last_edge;
    while ($realtime < write_edge + cycles_ns(WRITE_CYCLES) && irq !== level)
      #(0.1);
    if (irq !== level)
      fail($sformatf("irq not %0b within %0d core cycles of the write %s", level, WRITE_CYCLES, what));
    else if (level && irq_rise_time < write_edge)
      fail({"irq rose before the 24th rising edge of the write ", what});
    else if (!level && irq_fall_time < write_edge)
      fail({"irq fell before the 24th rising edge of the write ", what});
  endtask

  task automatic check_status_clean(input string what);
    logic [15:0] value;
    reg_read(STATUS, value);
    if (value[4])
      fail({"STATUS reports an event FIFO overflow ", what});
  endtask

  // SIGNAL, BACKGROUND, METRIC, REC_MODE and PHASE against the case file,
  // from cfg word first on. Word 19 flags the final (bit 0) and the first
  // (bit 1) estimates.
  task automatic check_estimates(input int first, input string what);
    logic [6:0] address [0:4] = '{SIGNAL, BACKGROUND, METRIC, REC_MODE, PHASE};
    foreach (address[i])
      reg_expect(address[i], 16'(cfg[first + i]), 16'hFFFF, what);
  endtask

  task automatic check_final_estimates();
    if (cfg[19][0])
      check_estimates(20, "estimates at the end of the stream");
  endtask

  // Waits until the decoder holds no buffer, then for a quiet interval.
  task automatic drain();
    logic [15:0] value;
    realtime deadline;
    deadline = $realtime + (stream_total + 1000) * 10.1 + 2.0 * longest_frame_ns() + decode_ns();
    while (stream_state != STREAM_DONE) begin
      if ($realtime > deadline)
        fatal("the event stream did not finish");
      #(1000.0);
    end
    wait (stream_stopped && !spi_reserved);
    deadline = $realtime + longest_frame_ns() + decode_ns() + 50000.0;
    if (exact_mode)
      while (expected_index < expected_count) begin
        if ($realtime > deadline)
          fatal($sformatf("%0d of %0d expected bytes received", expected_index, expected_count));
        #(1000.0);
      end
    forever begin
      reg_read(STATUS, value);
      if (!value[2] && value[9:8] == 2'b00)
        break;
      if ($realtime > deadline)
        fatal("the decoder still holds a buffer after the stream");
      #(2000.0);
    end
    #(20000.0);
    if (in_codeword)
      fail("a codeword was left unfinished on the port");
    if (exact_mode && expected_index != expected_count)
      fail($sformatf("%0d bytes received, %0d expected", expected_index, expected_count));
    check_status_clean("at the end of the run");
  endtask

  // MODE CHANGES
  // Each change is armed after lock and after the previous one applied.
  task automatic mode_changes();
    logic [15:0] value;
    logic [15:0] apply_at;
    logic [15:0] mode;
    realtime deadline;
    for (int i = 0; i < cfg[10]; i++) begin
      apply_at = cfg[11 + 2 * i];
      mode = cfg[12 + 2 * i];
      wait (lock === 1'b1);
      reg_write(NEXT_MODE, mode);
      reg_write(APPLY_AT, apply_at);
      reg_write(APPLY_ARM, 16'h0001);
      reg_read(FRAME, value);
      if (value >= apply_at)
        fatal($sformatf("mode change %0d armed in frame %0d, at or after its frame %0d", i, value, apply_at));
      reg_expect(STATUS, 16'h0400, 16'h0400, "mode armed");
      deadline = $realtime + (apply_at - value + 2) * longest_frame_ns() + 50000.0;
      forever begin
        #(5000.0);
        reg_read(APPLY_ARM, value);
        if (!value[0])
          break;
        if ($realtime > deadline)
          fatal($sformatf("mode change %0d did not apply", i));
      end
      reg_read(FRAME, value);
      if (value != apply_at && value != apply_at + 1)
        fail($sformatf("mode change %0d applied by frame %0d, agreed frame %0d", i, value, apply_at));
      reg_expect(MODE, mode_clamped(mode), 16'hFFFF, $sformatf("mode change %0d", i));
      reg_expect(STATUS, 16'h0000, 16'h0400, "mode applied");
    end
  endtask

  // WORKLOAD FIGURES
  task automatic measure_decoder();
    realtime handover;
    bit bracketed;
    int rises;
    int measured;
    real cycles;
    real longest;
    real shortest;
    logic [15:0] iterations;
    logic [15:0] value;
    measured = 0;
    longest = 0.0;
    shortest = 1.0e9;
    iterations = 0;
    wait_lock(window_ns(cfg[0]) + 2.0 * longest_frame_ns() + 100000.0, "after the start");
    wait_codewords(1, "after lock");
    while (codewords_received < expected_count / CODEWORD_BYTES) begin
      reg_write(IRQ_STATUS, 16'h003F);
      check_irq_after_write(1'b0, "clearing the codeword interrupt");
      wait_decoder_busy(handover, bracketed);
      rises = irq_rises;
      reg_read(ITERATIONS, value);
      if (iterations != 0 && value != iterations)
        note($sformatf("ITERATIONS changed from %0d to %0d", iterations, value));
      iterations = value;
      wait_irq_rise(rises, decode_ns() + 20000.0, "for a decoded codeword");
      cycles = (irq_rise_time - handover) / clk_period;
      if (bracketed) begin
        measured++;
        if (cycles > longest)
          longest = cycles;
        if (cycles < shortest)
          shortest = cycles;
        note($sformatf("codeword in %0.0f clk cycles from hand-over, %0d iterations", cycles, value));
      end
      wait_codewords(1, "after a decoded codeword");
    end
    if (measured == 0 || iterations == 0) begin
      fail("no codeword timed from hand-over to decoded");
    end else begin
      $display("FIGURE iterations %0d", iterations);
      $display("FIGURE codeword_cycles %0d", int'($ceil(longest)));
      $display("FIGURE iteration_cycles %0d", int'($ceil(longest / iterations)));
      note($sformatf("%0d codewords timed, %0.0f to %0.0f clk cycles", measured, shortest, longest));
    end
  endtask

  // RUNS
  task automatic power_up();
    start_clocks();
    #(100.0);
    release_reset();
  endtask

  task automatic end_checks_exact();
    logic [15:0] value;
    reg_read(DECODED, value);
    if (value != 16'(codewords_received))
      fail($sformatf("DECODED reads %0d, %0d codewords received", value, codewords_received));
    reg_read(DROPPED, value);
    if (value != 0)
      note($sformatf("DROPPED reads %0d", value));
    check_final_estimates();
  endtask

  task automatic run_exact();
    power_up();
    configure(1'b1, 16'h0000);
    fork
      mode_changes();
    join_none
    drain();
    end_checks_exact();
  endtask

  task automatic run_workload();
    logic [15:0] value;
    power_up();
    configure(1'b1, IRQ_DECODED);
    fork
      mode_changes();
    join_none
    measure_decoder();
    drain();
    end_checks_exact();
    reg_expect(DROPPED, 16'h0000, 16'hFFFF, "workload");
    reg_read(IRQ_STATUS, value);
    if (!value[5])
      fail("codeword decoded interrupt not set");
  endtask

  task automatic run_lowlight();
    run_exact();
    reg_expect(STATUS, 16'h0002, 16'h0002, "estimates valid");
  endtask

  // Order 4 at 80 ns slots. The first estimates are read as soon as they
  // are valid, a decoder reset is made while the decoder is idle, and the
  // codewords, decoded in two iterations near the decoding threshold, must
  // equal the model's bit for bit. The last frame is filled under a high
  // background whose estimates saturate the hit threshold, so its marker is
  // missed and lock drops with MISS_LIMIT 1.
  task automatic run_estimates();
    logic [15:0] value;
    realtime deadline;
    power_up();
    configure(1'b1, 16'h0000);

    // first estimates
    wait (first_event_time >= 0.0);
    deadline = first_event_time + 2.0 * window_ns(cfg[0]) + 100000.0;
    forever begin
      reg_read(STATUS, value);
      if (value[1])
        break;
      if ($realtime > deadline)
        fatal("estimates not valid two windows after the first event");
    end
    if (cfg[19][1])
      check_estimates(25, "first estimates");

    // decoder reset between codewords
    wait_codewords(1, "before the decoder reset");
    reg_expect(STATUS, 16'h0000, 16'h0304, "decoder idle before its reset");
    reg_write(SOFT_RESET, {13'h0000, RESET_DECODER});
    #(cycles_ns(40.0));
    reg_expect(ITERATIONS, 16'(cfg[1]), 16'hFFFF, "iterations of the last hand-over");
    drain();
    end_checks_exact();
    if (lock !== 1'b0)
      fail("lock still high after a missed marker with MISS_LIMIT 1");
    reg_expect(STATUS, 16'h0002, 16'h0003, "unlocked with the estimates kept");
    reg_expect(IRQ_STATUS, 16'h0003, 16'h0003, "lock gained and lost");
  endtask

  task automatic run_late_clk();
    logic [15:0] value;
    evt_enable = 1'b1;
    #(300.0);
    rst_n = 1'b1;
    // writes while clk is stopped find the SPI logic held clear
    reg_write(IRQ_MASK, 16'h003F);
    reg_write(CONTROL, 16'h0001);
    #($urandom_range(200, 1200) * 1.0);
    if (out_rise_time > 1.0)
      fail("out_clk toggled before clk started");
    if (out_valid !== 1'b0 || lock !== 1'b0 || irq !== 1'b0)
      fail("out_valid, lock or irq high before clk started");
    clk_enable = 1'b1;
    wait (clk_first_edge >= 0.0);
    #(25.0);
    first_access_read(IRQ_MASK, value);
    if (value != 16'h0000)
      fail($sformatf("IRQ_MASK reads 0x%04h, written while clk was stopped", value));
    reg_expect(CONTROL, 16'h0000, 16'hFFFF, "written while clk was stopped");
    reg_expect(ID, 16'h5052, 16'hFFFF, "after clk started");
    configure(1'b1, 16'h0000);
    drain();
    end_checks_exact();
  endtask

  // SPI
  task automatic write_read_back(input logic [6:0] address, input logic [15:0] value, input logic [15:0] mask);
    reg_write(address, value);
    reg_expect(address, value & mask, 16'hFFFF, "write and read back");
  endtask

  // TEST MODE
  // With test_mode high every clock is clk and every asynchronous reset is
  // rst_n, so the SPI frame logic counts clk edges from the release of
  // rst_n and spi_cs_n clears nothing. A read frame therefore starts at the
  // first clk edge after rst_n rises, with spi_mosi set at falling edges.
  task automatic test_mode_read(input logic [6:0] address, output logic [15:0] value);
    logic [7:0] command;
    command = {1'b1, address};
    spi_cs_n = 1'b0;
    // In test mode spi_mosi reaches its registers through a latch open
    // while clk is high, so each bit is driven a quarter period after a
    // rising edge, inside the tester's 10 ns budget, and is taken at the
    // rising edge after the next falling one.
    if (clk_enable) begin
      @(posedge clk);
      #(clk_period / 4.0);
      spi_mosi = command[7];
      @(negedge clk);
      rst_n = 1'b1;
    end else begin
      spi_mosi = command[7];
      rst_n = 1'b1;
      #(20.0);
      clk_enable = 1'b1;
    end
    for (int k = 1; k <= 32; k++) begin
      if (k >= 17)
        value[32 - k] = spi_miso;
      @(posedge clk);
      #(clk_period / 4.0);
      spi_mosi = (k < 8) ? command[7 - k] : 1'b0;
      @(negedge clk);
    end
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    cs_rise_time = $realtime;
    #(100.0);
  endtask

  // Shifts zeros into every scan chain and reads ID over SPI clocked by
  // clk. Starts and ends with rst_n low and the clocks running.
  task automatic test_mode_checks();
    logic [15:0] value;
    checks_on = 1'b0;
    spi_mosi = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_zero = 1'b1;
    #(100.0);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (1100)
      @(negedge clk);
    for (int k = 0; k < 16; k++) begin
      if (out_data !== 8'h00) begin
        fail($sformatf("out_data 0x%02h in test mode after zeros were shifted into every chain", out_data));
        break;
      end
      @(negedge clk);
    end
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_zero = 1'b0;
    #(100.0);
    test_mode_read(ID, value);
    if (value != 16'h5052)
      fail($sformatf("ID reads 0x%04h over SPI clocked by clk in test mode", value));
    test_mode = 1'b0;
    #(100.0);
    checks_on = 1'b1;
  endtask

  // Test mode from power-up, with clk started only after rst_n rises, so a
  // flop that misses its reset keeps its power-up state into the first edge.
  // rst_n is pulsed high once with test_mode already set, because the
  // simulator resets a flop only when its reset net falls.
  // On the final netlist the first edge takes spi_mosi from a test input
  // latch that has not been open yet, so the frame may become a write of 0
  // to IRQ_STATUS, which changes nothing.
  task automatic test_mode_first_edge();
    logic [15:0] value;
    checks_on = 1'b0;
    spi_mosi = 1'b0;
    test_mode = 1'b1;
    #(20.0);
    rst_n = 1'b1;
    #(20.0);
    rst_n = 1'b0;
    #(100.0);
    test_mode_read(IRQ_STATUS, value);
    if (value != 16'h0000)
      fail($sformatf("IRQ_STATUS reads 0x%04h in the first frame after rst_n with clk started late in test mode",
                     value));
    test_mode = 1'b0;
    #(100.0);
    checks_on = 1'b1;
  endtask

  task automatic run_spi();
    logic [15:0] value;
    realtime start;
    logic [6:0] read_only [0:13];
    int short_frames [0:8] = '{0, 1, 7, 8, 9, 15, 16, 17, 23};
    test_mode_first_edge();
    start_clocks();
    test_mode_checks();
    #(100.0);
    release_reset();
    first_access_read(ID, value);
    if (value != 16'h5052)
      fail($sformatf("first frame after rst_n reads ID 0x%04h", value));

    // reset values
    check_reset_values("reset value");
    reg_expect(DEAD_TIME, 16'h0028, 16'hFFFF, "reset value");
    reg_expect(SYNC, 16'h020C, 16'hFFFF, "reset value");
    reg_expect(HIST_WINDOW, 16'h0003, 16'hFFFF, "reset value");
    reg_expect(APPLY_AT, 16'h0000, 16'hFFFF, "reset value");
    reg_expect(REC_MODE, 16'h0C50, 16'hFFFF, "reset value");
    reg_expect(SIGNAL, 16'h0000, 16'hFFFF, "reset value");
    reg_expect(BACKGROUND, 16'h0000, 16'hFFFF, "reset value");
    reg_expect(METRIC, 16'h0014, 16'hFFFF, "reset value (scale 4, hit 1, erase 0)");
    reg_expect(METRIC_SET, 16'h0014, 16'hFFFF, "reset value");
    reg_expect(PHASE, 16'h0000, 16'hFFFF, "reset value");
    reg_expect(ITERATIONS, 16'h0000, 16'hFFFF, "reset value");
    foreach (read_only[i])
      read_only[i] = 7'h1A + 7'(i * 7);
    foreach (read_only[i])
      reg_expect(read_only[i], 16'h0000, 16'hFFFF, "unused address");

    // read and write, first bit included
    write_read_back(APPLY_AT, 16'h8001, 16'hFFFF);
    write_read_back(APPLY_AT, 16'h7FFE, 16'hFFFF);
    write_read_back(APPLY_AT, 16'hA5C3, 16'hFFFF);
    write_read_back(NEXT_MODE, 16'hFA5A, 16'h0FFF);
    write_read_back(NEXT_MODE, 16'h0555, 16'h0FFF);
    write_read_back(ITER_MAX, 16'hFFF5, 16'h000F);
    write_read_back(ITER_MAX, 16'h000A, 16'h000F);
    write_read_back(DEAD_TIME, 16'hFEAA, 16'h03FF);
    write_read_back(DEAD_TIME, 16'h0155, 16'h03FF);
    write_read_back(SYNC, 16'hFD15, 16'h031F);
    write_read_back(SYNC, 16'h010A, 16'h031F);
    write_read_back(HIST_WINDOW, 16'hFFF5, 16'h0007);
    write_read_back(HIST_WINDOW, 16'h0002, 16'h0007);
    write_read_back(METRIC_SET, 16'hFA5A, 16'h0FFF);
    write_read_back(METRIC_SET, 16'h05A5, 16'h0FFF);
    write_read_back(IRQ_MASK, 16'h002A, 16'hFFFF);
    write_read_back(IRQ_MASK, 16'h0015, 16'hFFFF);
    write_read_back(IRQ_MASK, 16'h0000, 16'hFFFF);
    write_read_back(CONTROL, 16'hFFFA, 16'h0003);
    write_read_back(CONTROL, 16'h0006, 16'h0003);
    write_read_back(CONTROL, 16'h0000, 16'h0003);

    // read-only and unused addresses keep their values
    reg_write(ID, 16'h0000);
    reg_write(MODE, 16'h0000);
    reg_write(FRAME, 16'hFFFF);
    reg_write(STATUS, 16'hFFFF);
    reg_write(REC_MODE, 16'h0000);
    reg_write(SIGNAL, 16'hFFFF);
    reg_write(METRIC, 16'hFFFF);
    reg_write(DECODED, 16'hFFFF);
    reg_write(ITERATIONS, 16'hFFFF);
    reg_write(BIST_STATUS, 16'hFFFF);
    reg_write(7'h1A, 16'hFFFF);
    reg_write(7'h7F, 16'hFFFF);
    reg_expect(ID, 16'h5052, 16'hFFFF, "read-only");
    reg_expect(MODE, 16'h0C50, 16'hFFFF, "read-only");
    reg_expect(FRAME, 16'h0000, 16'hFFFF, "read-only");
    reg_expect(STATUS, 16'h0000, 16'hFFFF, "read-only");
    reg_expect(REC_MODE, 16'h0C50, 16'hFFFF, "read-only");
    reg_expect(SIGNAL, 16'h0000, 16'hFFFF, "read-only");
    reg_expect(METRIC, 16'h0014, 16'hFFFF, "read-only");
    reg_expect(DECODED, 16'h0000, 16'hFFFF, "read-only");
    reg_expect(ITERATIONS, 16'h0000, 16'hFFFF, "read-only");
    reg_expect(BIST_STATUS, 16'h0000, 16'hFFFF, "read-only");
    reg_expect(7'h1A, 16'h0000, 16'hFFFF, "unused address");
    reg_expect(7'h7F, 16'h0000, 16'hFFFF, "unused address");

    // short frames do nothing, long frames ignore the extra clocks
    reg_write(APPLY_AT, 16'h1234);
    foreach (short_frames[i]) begin
      int clocks;
      clocks = short_frames[i];
      spi_acquire(1'b0);
      spi_frame(clocks, {8'h00, 1'b0, APPLY_AT, 16'hEDCB}, 24, 1'b0, 10.0 + clocks);
      spi_release();
      reg_expect(APPLY_AT, 16'h1234, 16'hFFFF, $sformatf("write cut after %0d clocks", clocks));
    end
    spi_acquire(1'b0);
    spi_frame(31, {24'h000000, 1'b1, APPLY_AT}, 8, 1'b1, 25.0);
    check_read_idle_bits(31, APPLY_AT);
    spi_frame(20, {24'h000000, 1'b1, APPLY_AT}, 8, 1'b1, 25.0);
    spi_frame(40, {8'h00, 1'b0, APPLY_AT, 16'h4321}, 24, 1'b0, 25.0);
    spi_frame(40, {24'h000000, 1'b1, APPLY_AT}, 8, 1'b1, 25.0);
    for (int k = 17; k <= 32; k++)
      value[32 - k] = spi_samples[k];
    check_read_idle_bits(40, APPLY_AT);
    spi_release();
    if (value != 16'h4321)
      fail($sformatf("write and read with extra clocks gave 0x%04h", value));

    // an armed mode stays armed while no slot closes
    reg_write(NEXT_MODE, 16'h0850);
    reg_write(APPLY_ARM, 16'h0001);
    reg_expect(APPLY_ARM, 16'h0001, 16'hFFFF, "armed mode");
    reg_expect(STATUS, 16'h0400, 16'hFFFF, "armed mode");
    reg_expect(MODE, 16'h0C50, 16'hFFFF, "armed mode");

    // interrupt timing against the write, from a BIST done bit
    reg_write(BIST_CONTROL, 16'h0001);
    start = $realtime;
    do begin
      #(5000.0);
      reg_read(BIST_CONTROL, value);
      if ($realtime > start + 2.0e6)
        fatal("BIST did not finish");
    end while (value[0]);
    reg_expect(BIST_STATUS, 16'h8000 | bist_faults, 16'hFFFF, "after BIST");
    reg_expect(IRQ_STATUS, 16'h0010, 16'h0010, "after BIST");
    if (irq !== 1'b0)
      fail("irq high with IRQ_MASK clear");
    spi_acquire(1'b0);
    spi_frame(23, {8'h00, 1'b0, IRQ_MASK, 16'h0010}, 24, 1'b0, 25.0);
    #(500.0);
    if (irq !== 1'b0)
      fail("irq rose after a write frame of 23 clocks");
    spi_frame(24, {8'h00, 1'b0, IRQ_MASK, 16'h0010}, 24, 1'b0, 5.0);
    spi_release();
    check_irq_after_write(1'b1, "of IRQ_MASK, spi_cs_n rising 5 ns after the 24th edge");
    reg_write(IRQ_STATUS, 16'h002F);
    #(cycles_ns(WRITE_CYCLES + 2));
    if (irq !== 1'b1)
      fail("irq fell on a write of 0 to its IRQ_STATUS bit");
    reg_write(IRQ_STATUS, 16'h0010);
    check_irq_after_write(1'b0, "clearing IRQ_STATUS bit 4");
    reg_expect(IRQ_STATUS, 16'h0000, 16'h0010, "write one to clear");

    // rst_n rising inside frames: each frame is ignored as a whole
    rst_n = 1'b0;
    #(60.0);
    fork
      begin
        #(20.0 + 5.0 * 50.0);
        rst_n = 1'b1;
      end
      begin
        spi_acquire(1'b0);
        spi_jitter = 1'b0;
        spi_frame(24, {8'h00, 1'b0, IRQ_MASK, 16'h003F}, 24, 1'b0, 25.0);
        spi_jitter = 1'b1;
        spi_release();
      end
    join
    reg_expect(IRQ_MASK, 16'h0000, 16'hFFFF, "write frame with rst_n rising after its fifth clock");
    rst_n = 1'b0;
    #(60.0);
    fork
      begin
        #(10.0);
        rst_n = 1'b1;
      end
      begin
        spi_acquire(1'b0);
        spi_jitter = 1'b0;
        spi_frame(24, {8'h00, 1'b0, IRQ_MASK, 16'h003F}, 24, 1'b0, 25.0);
        spi_jitter = 1'b1;
        spi_release();
      end
    join
    reg_expect(IRQ_MASK, 16'h0000, 16'hFFFF, "write frame with rst_n rising before its first clock");
    rst_n = 1'b0;
    #(60.0);
    fork
      begin
        #(12.0 * 50.0);
        rst_n = 1'b1;
      end
      begin
        spi_acquire(1'b0);
        spi_jitter = 1'b0;
        spi_frame(32, {24'h000000, 1'b1, ID}, 8, 1'b1, 25.0);
        spi_jitter = 1'b1;
        for (int k = 1; k <= 32; k++)
          if (spi_samples[k] !== 1'b0) begin
            fail("read frame with rst_n rising in its turnaround byte drove spi_miso");
            break;
          end
        spi_release();
      end
    join
    reg_expect(ID, 16'h5052, 16'hFFFF, "frame after rst_n rose inside the previous one");

    // the stream, with reads during decoding
    configure(1'b1, 16'h0000);
    fork
      begin
        while (stream_state != STREAM_DONE) begin
          reg_expect(ID, 16'h5052, 16'hFFFF, "during decoding");
          reg_read(STATUS, value);
          #($urandom_range(1000, 20000) * 1.0);
        end
      end
    join_none
    drain();
    end_checks_exact();
  endtask

  // RESET RUNS
  realtime codeword_time_ns = 0.0;

  task automatic lock_limits(output realtime low, output realtime high);
    low = window_ns(cfg[0]) - 2.0 * slot_ns(cfg[0]);
    high = window_ns(cfg[0]) + frame_ns(cfg[0]) + marker_ns(cfg[0]) + cycles_ns(300.0) + 10000.0;
  endtask

  // After an intake reset or a start the estimates need one window, then
  // lock comes at the next marker.
  task automatic wait_relock(input realtime since, input string what);
    realtime low;
    realtime high;
    lock_limits(low, high);
    wait_lock(high + since - $realtime, what);
    if ($realtime - since < low)
      fail($sformatf("lock %0.1f us %s, before a histogram window of %0.1f us",
                     ($realtime - since) / 1000.0, what, low / 1000.0));
  endtask

  task automatic check_lock_dropped(input string what);
    realtime write_edge;
    write_edge = spi_last_edge;
    while ($realtime < write_edge + cycles_ns(12.0) && lock !== 1'b0)
      #(0.1);
    if (lock !== 1'b0)
      fail({"lock still high 12 core cycles after ", what});
  endtask

  task automatic start_frm_run(input logic [15:0] irq_mask);
    if (frame_count == 0)
      fatal("the case has no frames for a run with resets");
    exact_mode = 1'b0;
    power_up();
    configure(1'b1, irq_mask);
    wait (first_event_time >= 0.0);
    wait_relock(first_event_time, "after the start");
    wait_codewords(1, "after the first lock");
  endtask

  // Cuts the next codeword on the port at a random byte.
  task automatic output_reset_on_port(output int lost);
    int cuts_before;
    wait_codeword_start("before the output reset");
    lost = last_frame + 1;
    #($urandom_range(0, 600) * 1.0);
    cuts_before = cuts;
    soft_reset(RESET_OUTPUT);
    #(cycles_ns(40.0));
    if (cuts == cuts_before)
      fail("output reset did not cut the codeword on the port");
  endtask

  task automatic intake_reset_while_decoding(input string what);
    realtime handover;
    realtime since;
    bit bracketed;
    int decoding;
    decoding = last_frame + 1;
    wait_decoder_busy(handover, bracketed);
    soft_reset(RESET_INTAKE);
    since = spi_last_edge;
    check_lock_dropped({"an intake reset ", what});
    reg_expect(STATUS, 16'h0004, 16'h0007, {"after an intake reset ", what});
    reg_expect(FRAME, 16'h0000, 16'hFFFF, {"after an intake reset ", what});
    reg_expect(MODE, mode_clamped(cfg[0]), 16'hFFFF, {"after an intake reset ", what});
    expected_next_frame = decoding;
    wait_codewords(1, {"from the buffer held across an intake reset ", what});
    wait_relock(since, {"after an intake reset ", what});
    wait_codewords(1, {"after an intake reset ", what});
  endtask

  task automatic chip_reset_in_traffic(input realtime low_time, input string what);
    logic [15:0] value;
    chip_reset(low_time);
    #(25.0);
    first_access_read(ID, value);
    if (value != 16'h5052)
      fail($sformatf("first frame after rst_n %s reads ID 0x%04h", what, value));
    check_reset_values({"after rst_n ", what});
    configure(1'b0, 16'h0021);
    wait_relock(spi_last_edge, {"after rst_n ", what});
    wait_codewords(1, {"after rst_n ", what});
  endtask

  task automatic run_resets();
    realtime handover;
    bit bracketed;
    int lost;
    start_frm_run(16'h0021);

    // output reset on a codeword in flight, then a decoder reset just after
    // the next hand-over
    output_reset_on_port(lost);
    wait_decoder_busy(handover, bracketed);
    soft_reset(RESET_DECODER);
    reg_expect(STATUS, 16'h0001, 16'h0305, "after a decoder reset");
    expected_next_frame = lost + 2;
    wait_codewords(1, "after the output and decoder resets");

    intake_reset_while_decoding("in mid-traffic");

    wait_decoder_busy(handover, bracketed);
    #($urandom_range(0, 20000) * 1.0);
    chip_reset_in_traffic(200.0, "in mid-traffic");
    drain();
  endtask

  // Predicts the end of the codeword being decoded from a timed one and
  // resets so that the reset lands in its last forward pass, while the
  // codeword's words are pushed into the output FIFO.
  task automatic reset_in_push(input logic [2:0] units, input int decoding, input string what);
    realtime handover;
    realtime target;
    realtime reset_start;
    realtime reset_end;
    bit bracketed;
    int rises;
    real margin;
    reg_write(IRQ_STATUS, IRQ_DECODED);
    wait_decoder_busy(handover, bracketed);
    rises = irq_rises;
    target = handover + codeword_time_ns - cycles_ns(400.0) - 24.0 * 50.0;
    if (target > $realtime)
      #(target - $realtime);
    soft_reset(units);
    reset_start = spi_last_edge;
    reset_end = reset_start + cycles_ns(8.0 + 16.0);
    if (irq_rises != rises) begin
      note({"codeword finished before the reset ", what});
      if (units == RESET_DECODER)
        expected_next_frame = decoding;
      return;
    end
    while (irq_rises == rises && $realtime < reset_end + cycles_ns(1500.0))
      #(10.0);
    if (irq_rises == rises) begin
      if (units == RESET_DECODER) begin
        expected_next_frame = decoding + 1;
      end else begin
        note({"no codeword finished within 1,500 cycles of the reset ", what});
        expected_next_frame = decoding;
      end
      return;
    end
    margin = (irq_rise_time - reset_end) / clk_period;
    note($sformatf("reset %s ended %0.0f clk cycles before the codeword finished", what, margin));
    if (units == RESET_DECODER) begin
      if (irq_rise_time > reset_start + cycles_ns(8.0))
        fail({"the decoder finished a codeword after a decoder reset ", what});
    end else if (margin > 60.0 && margin < 900.0) begin
      expected_next_frame = decoding + 1;
    end
  endtask

  // Times one codeword from hand-over to the decoded interrupt. Starts just
  // after a codeword was received.
  task automatic time_codeword();
    realtime handover;
    bit bracketed;
    int rises;
    reg_write(IRQ_STATUS, IRQ_DECODED);
    forever begin
      wait_decoder_busy(handover, bracketed);
      if (bracketed)
        break;
      wait_codewords(1, "before timing a codeword");
    end
    rises = irq_rises;
    wait_irq_rise(rises, decode_ns(), "for a decoded codeword");
    codeword_time_ns = irq_rise_time - handover;
    note($sformatf("codeword decoded in %0.0f clk cycles", codeword_time_ns / clk_period));
    reg_write(IRQ_STATUS, IRQ_DECODED);
  endtask

  task automatic run_softreset();
    int lost;
    start_frm_run(IRQ_DECODED);
    time_codeword();
    wait_codewords(1, "after timing");

    output_reset_on_port(lost);

    // decoder reset in the last forward pass of the next codeword
    reset_in_push(RESET_DECODER, lost + 1, "in the decoder's last forward pass");
    wait_codewords(1, "after the decoder reset");

    intake_reset_while_decoding("while the decoder is busy");
    drain();
  endtask

  task automatic run_output();
    int rises;
    int done;
    start_frm_run(IRQ_DECODED);
    time_codeword();

    // idle port and empty FIFO: nothing is lost
    wait_codewords(1, "before an idle output reset");
    soft_reset(RESET_OUTPUT);
    expected_next_frame = last_frame + 1;
    wait_codewords(1, "after an idle output reset");

    // reset in mid-push
    reset_in_push(RESET_OUTPUT, last_frame + 1, "in mid-push");
    wait_codewords(1, "after an output reset in mid-push");

    // reset just after a codeword is complete in the FIFO
    reg_write(IRQ_STATUS, IRQ_DECODED);
    done = last_frame + 1;
    rises = irq_rises;
    wait_irq_rise(rises, 2.0 * longest_frame_ns() + decode_ns(), "for a decoded codeword");
    soft_reset(RESET_OUTPUT);
    expected_next_frame = done + 1;
    wait_codewords(1, "after an output reset on a complete codeword");
    drain();
  endtask

  // Starts BIST on a codeword in flight on the port, or at once.
  task automatic bist_while_streaming(input bit on_port, input bit second_start, output realtime duration);
    realtime start;
    int rises;
    realtime low;
    realtime high;
    int cuts_before;
    int received_before;
    reg_write(IRQ_STATUS, 16'h003F);
    if (on_port) begin
      wait_codeword_start("before BIST");
      #($urandom_range(0, 600) * 1.0);
    end
    rises = irq_rises;
    cuts_before = cuts;
    received_before = codewords_received;
    cut_allowed++;
    reset_serial++;
    allow_lock_drop(5000.0);
    reg_write(BIST_CONTROL, 16'h0001);
    start = spi_last_edge;
    if (verbose)
      note("BIST started");
    #(cycles_ns(14.0));
    if (on_port && cuts == cuts_before)
      fail(codewords_received == received_before ? "BIST did not stop the codeword on the port"
                                                 : "the codeword on the port ended before BIST; bench timing");
    quiet_required = 1'b1;
    lock_low_required = 1'b1;
    if (lock !== 1'b0)
      fail("lock high during BIST");
    reg_expect(BIST_CONTROL, 16'h0001, 16'hFFFF, "during BIST");
    reg_expect(STATUS, 16'h0008, 16'h000D, "during BIST");
    if (second_start)
      reg_write(BIST_CONTROL, 16'h0001);
    wait_irq_rise(rises, 2.0e6, "at the end of BIST");
    duration = irq_rise_time - start;
    quiet_required = 1'b0;
    lock_low_required = 1'b0;
    reset_serial++;
    cut_allowed--;
    note($sformatf("BIST took %0.0f clk cycles", duration / clk_period));
    reg_expect(BIST_STATUS, 16'h8000 | bist_faults, 16'hFFFF, "after BIST");
    reg_expect(BIST_CONTROL, 16'h0000, 16'hFFFF, "after BIST");
    reg_expect(STATUS, 16'h0000, 16'h0008, "after BIST");
    reg_expect(IRQ_STATUS, 16'h0010, 16'h0010, "after BIST");
    reg_write(IRQ_STATUS, IRQ_BIST);
    check_irq_after_write(1'b0, "clearing the BIST interrupt");
    lock_limits(low, high);
    wait_lock(high, "after BIST");
    wait_codewords(1, "after BIST");
  endtask

  task automatic run_bist();
    realtime first;
    realtime second;
    realtime handover;
    bit bracketed;
    start_frm_run(IRQ_BIST);

    // BIST with a codeword on the port, started twice
    bist_while_streaming(1'b1, 1'b1, first);

    // BIST in mid-codeword of the decoder
    wait_decoder_busy(handover, bracketed);
    bist_while_streaming(1'b0, 1'b0, second);
    if (first - second > cycles_ns(12.0) || second - first > cycles_ns(12.0))
      fail($sformatf("a second start changed the BIST length: %0.0f and %0.0f clk cycles",
                     first / clk_period, second / clk_period));
    drain();
  endtask

  task automatic run_sync();
    realtime since;
    start_frm_run(16'h0000);
    reg_expect(IRQ_STATUS, 16'h0001, 16'h0001, "lock gained");
    reg_expect(STATUS, 16'h0003, 16'h0003, "locked");

    // forced search: lock at the next marker with the estimates kept
    wait_codewords(1, "before the forced search");
    reg_write(IRQ_STATUS, 16'h003F);
    reset_serial++;
    allow_lock_drop(5000.0);
    reg_write(CONTROL, cfg[5] | 16'h0004);
    since = spi_last_edge;
    check_lock_dropped("FORCE_SEARCH");
    reset_serial++;
    reg_expect(CONTROL, cfg[5], 16'hFFFF, "FORCE_SEARCH reads 0");
    reg_expect(IRQ_STATUS, 16'h0002, 16'h0002, "lock lost");
    reg_expect(STATUS, 16'h0002, 16'h0003, "searching with the estimates kept");
    wait_lock(frame_ns(cfg[0]) + 10000.0 - ($realtime - since), "at the next marker after FORCE_SEARCH");
    wait_codewords(1, "after the forced search");

    // intake reset in mid-stream
    #($urandom_range(0, 50000) * 1.0);
    soft_reset(RESET_INTAKE);
    since = spi_last_edge;
    check_lock_dropped("an intake reset");
    reg_expect(STATUS, 16'h0000, 16'h0003, "after an intake reset");
    wait_relock(since, "after an intake reset");
    wait_codewords(1, "after an intake reset");
    drain();
  endtask

  task automatic run_reset_min();
    logic [15:0] value;
    realtime later;
    // any length with the clocks stopped, ending 50 ns after both run
    #($urandom_range(20, 60) * 1.0);
    evt_enable = 1'b1;
    #($urandom_range(5, 40) * 1.0);
    clk_enable = 1'b1;
    wait (clk_first_edge >= 0.0 && evt_first_edge >= 0.0);
    later = (clk_first_edge > evt_first_edge) ? clk_first_edge : evt_first_edge;
    #(later + 50.0 - $realtime);
    release_reset();
    first_access_read(ID, value);
    if (value != 16'h5052)
      fail($sformatf("first frame after the first rst_n reads ID 0x%04h", value));
    exact_mode = 1'b0;
    configure(1'b1, 16'h0000);

    // 50 ns pulses swept across the evt_clk cycle, in traffic
    for (int k = 0; k < 12; k++) begin
      #($urandom_range(1000, 6000) * 1.0);
      @(posedge evt_clk);
      #(k * 10.0 / 12.0);
      chip_reset(50.0);
      #(25.0);
      first_access_read(ID, value);
      if (value != 16'h5052)
        fail($sformatf("first frame after a 50 ns rst_n reads ID 0x%04h", value));
      reg_expect(CONTROL, 16'h0000, 16'hFFFF, "after a 50 ns rst_n");
      reg_expect(STATUS, 16'h0000, 16'hFFFF, "after a 50 ns rst_n");
      reg_write(CONTROL, stream_stopped ? 16'h0000 : 16'h0001);
    end

    // rst_n during the soft resets
    reg_write(SOFT_RESET, 16'h0007);
    #($urandom_range(0, 120) * 1.0);
    chip_reset(50.0);
    #(25.0);
    first_access_read(SOFT_RESET, value);
    if (value != 16'h0000)
      fail($sformatf("SOFT_RESET reads 0x%04h just after rst_n", value));
    check_reset_values("after rst_n during the soft resets");

    // soft resets as the first access after rst_n
    chip_reset(50.0);
    #(25.0);
    spi_acquire(1'b1);
    spi_jitter = 1'b0;
    spi_frame(24, {8'h00, 1'b0, SOFT_RESET, 16'h0007}, 24, 1'b0, 25.0);
    spi_jitter = 1'b1;
    spi_release();
    reg_expect(SOFT_RESET, 16'h0000, 16'hFFFF, "after soft resets written first after rst_n");

    // rst_n during BIST
    reg_write(CONTROL, stream_stopped ? 16'h0000 : 16'h0001);
    reg_write(BIST_CONTROL, 16'h0001);
    #($urandom_range(500, 20000) * 1.0);
    chip_reset(50.0);
    #(25.0);
    first_access_read(BIST_CONTROL, value);
    if (value != 16'h0000)
      fail($sformatf("BIST_CONTROL reads 0x%04h just after rst_n", value));
    check_reset_values("after rst_n during BIST");

    // full set-up, then intake resets swept across the evt_clk cycle
    configure(1'b0, 16'h0000);
    for (int k = 0; k < 12; k++) begin
      #($urandom_range(300, 3000) * 1.0);
      @(posedge evt_clk);
      #(k * 10.0 / 12.0);
      spi_jitter = 1'b0;
      soft_reset(k == 5 ? 3'b111 : (k == 8 ? RESET_DECODER : (k == 10 ? RESET_OUTPUT : RESET_INTAKE)));
      spi_jitter = 1'b1;
    end
    reg_expect(SOFT_RESET, 16'h0000, 16'hFFFF, "after the soft resets");
    wait_relock(spi_last_edge, "after the intake resets");
    wait_codewords(2, "after the resets");
    check_status_clean("after the resets");
    drain();
  endtask

  // WATCHDOG
  initial begin : watchdog
    realtime limit;
    wait (case_loaded);
    #(1000.0);
    limit = (event_count + 1000) * 20.0 + 4.0 * longest_frame_ns() + 2.0 * decode_ns() + 4.0e6;
    if (limit > 40.0e6)
      limit = 40.0e6;
    #(limit);
    fatal($sformatf("watchdog at %0.1f us", $realtime / 1000.0));
  end

  // MAIN
  initial begin : main
    int seed;
    real period;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    seed = 1;
    foreach (test_name[i])
      seed = seed * 31 + test_name[i];
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    for (int m = 0; m < MACRO_COUNT; m++) begin
      string spec;
      if ($value$plusargs({"sram_fault_", MACRO_NAMES[m], "=%s"}, spec)) begin
        bist_faults[m] = 1'b1;
        $display("note: %s carries a planted SRAM fault (%s); BIST must flag it", MACRO_NAMES[m], spec);
      end
    end
    void'($urandom(seed));
    evt_high = 5.001 + $urandom_range(0, 3) / 1000.0;
    load_case();
    #(1.0);
    rst_n = 1'b0;
    #(0.5);
    checks_on = 1'b1;

    case (test_name)
      "workload":  run_workload();
      "modestep":  run_exact();
      "lowlight":  run_lowlight();
      "late_clk":  run_late_clk();
      "spi":       run_spi();
      "resets":    run_resets();
      "reset_min": run_reset_min();
      "output":    run_output();
      "bist":      run_bist();
      "softreset": run_softreset();
      "sync":      run_sync();
      "estimates": run_estimates();
      default:     fatal({"unknown test ", test_name});
    endcase

    $display("summary: %0d codewords, %0d cut by resets, %0.1f us simulated",
             codewords_received, cuts, $realtime / 1000.0);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
