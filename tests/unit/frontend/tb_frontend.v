`timescale 1ps / 1ps
`ifndef SCAN_OVERHEAD
`define SCAN_OVERHEAD 160
`endif
// Front-end testbench: intake, binner, histogram, mode control and metrics from an event list.
module tb_frontend;

  // CASE FILES
  // cfg words: 0 NEXT_MODE before the stream, 1 DEAD_TIME, 2 SYNC,
  // 3 HIST_WINDOW, 4 CONTROL, 5 METRIC_SET, 6 and 12 events (low, high),
  // 7 mode changes N, 8 decoder hold cycles, 9 event index of an intake
  // reset (0 none), 10 event index of a FORCE_SEARCH (0 none), 13 timed
  // writes N, 16.. N pairs APPLY_AT, NEXT_MODE
  // wr lines: event index [63:32], FRAME added [24], address [22:16], value
  reg [15:0] cfg [0:31];
  reg [31:0] events [0:1048575];
  reg [63:0] writes [0:63];
  reg [1023:0] case_name;
  reg [1023:0] log_name;
  integer log;

  // CLOCKS AND RESETS
  reg clk = 1'b0;
  reg evt_clk = 1'b0;
  reg rst_n = 1'b1;
  reg intake_rst = 1'b0;

  always #4235 clk = ~clk;
  always #5000 evt_clk = ~evt_clk;

  wire evt_rst_n;
  reg  evt_reset_in;

  always @(*) evt_reset_in = rst_n & ~intake_rst;

  reset_sync u_evt_reset (
    .clk       (evt_clk),
    .rst_n     (evt_reset_in),
    .test_mode (1'b0),
    .rst_out_n (evt_rst_n)
  );

  // REGISTER FIELDS
  reg        run = 1'b0;
  reg        override = 1'b0;
  reg        force_search = 1'b0;
  reg [1:0]  next_order = 2'd3;
  reg [9:0]  next_width = 10'd80;
  reg [15:0] apply_at = 16'd0;
  reg        apply_arm = 1'b0;
  reg [1:0]  owner_clear = 2'b00;

  reg [9:0] dead_time;
  reg [4:0] sync_thr;
  reg [1:0] miss_limit;
  reg [2:0] hist_hw;
  reg [3:0] scale_set;
  reg [3:0] hit_set;
  reg [3:0] erase_set;

  // EVENT BUS
  reg        evt_valid = 1'b0;
  reg [15:0] evt_data = 16'd0;

  // INTERCONNECT
  wire        fifo_valid;
  wire [16:0] fifo_data;
  wire        fifo_valid2;
  wire [16:0] fifo_data2;
  wire        fifo_pop;
  wire        fifo_pop2;
  wire        fifo_overflow;
  wire [3:0]  scale;
  wire [3:0]  hit_thr;
  wire [3:0]  erase_metric;
  wire        est_valid;
  wire [3:0]  scale_next;
  wire [3:0]  hit_next;
  wire [3:0]  erase_next;
  wire        est_ready;
  wire [10:0] phase_corr;
  wire [13:0] scan_delay;
  wire        scan_delay_valid;
  wire        estimates_applied;
  wire        hist_resume;
  wire        mode_apply;
  wire [1:0]  apply_order;
  wire [9:0]  apply_width;
  wire [15:0] apply_frame;
  wire        mode_applied;
  wire [1:0]  order;
  wire [9:0]  width;
  wire [10:0] phase_last;
  wire        hist_valid;
  wire [7:0]  hist_bin;
  wire        slot_close;
  wire        window_end;
  wire [2:0]  window_hw;
  wire        slot_valid;
  wire [3:0]  slot_count;
  wire        slot_erased;
  wire [3:0]  slot_scale;
  wire [3:0]  slot_erase_metric;
  wire        slot_data;
  wire [13:0] slot_index;
  wire        frame_start;
  wire        frame_end;
  wire [1:0]  frame_order;
  wire [9:0]  frame_width;
  wire [15:0] frame_number;
  wire [1:0]  next_frame_order;
  wire [9:0]  next_frame_width;
  wire        frame_abort;
  wire        lock;
  wire        lock_gained;
  wire        lock_lost;
  wire        scan_start;
  wire [8:0]  scan_length;
  wire        scan_valid;
  wire [7:0]  scan_bin;
  wire [31:0] scan_count;
  wire        scan_done;
  wire [15:0] signal;
  wire [15:0] background;
  wire [1:0]  rec_order;
  wire [9:0]  rec_width;
  wire        rec_change;
  wire        ha_men;
  wire        ha_wen;
  wire        ha_ren;
  wire [7:0]  ha_addr;
  wire [31:0] ha_din;
  wire [31:0] ha_bm;
  wire [31:0] ha_q;
  wire        hb_men;
  wire        hb_wen;
  wire        hb_ren;
  wire [7:0]  hb_addr;
  wire [31:0] hb_din;
  wire [31:0] hb_bm;
  wire [31:0] hb_q;
  wire        mw_en;
  wire        mw_buf;
  wire        mw_macro;
  wire [8:0]  mw_addr;
  wire [63:0] mw_din;
  wire [63:0] mw_bm;
  wire        ho_valid;
  wire        ho_buf;
  wire [1:0]  ho_order;
  wire [9:0]  ho_width;
  wire [15:0] ho_frame;
  wire [1:0]  ho_next_order;
  wire [9:0]  ho_next_width;
  wire [1:0]  owner;
  wire        frame_dropped;

  // UNITS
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

  slot_binner u_binner (
    .clk               (clk),
    .rst_n             (rst_n),
    .intake_rst        (intake_rst),
    .fifo_valid        (fifo_valid),
    .fifo_data         (fifo_data),
    .fifo_valid2       (fifo_valid2),
    .fifo_data2        (fifo_data2),
    .fifo_pop          (fifo_pop),
    .fifo_pop2         (fifo_pop2),
    .dead_time         (dead_time),
    .hist_hw           (hist_hw),
    .sync_thr          (sync_thr),
    .miss_limit        (miss_limit),
    .force_search      (force_search),
    .scale             (scale),
    .hit_thr           (hit_thr),
    .erase_metric      (erase_metric),
    .est_valid         (est_valid),
    .scale_next        (scale_next),
    .hit_next          (hit_next),
    .erase_next        (erase_next),
    .est_ready         (est_ready),
    .phase_corr        (phase_corr),
    .scan_delay        (scan_delay),
    .scan_delay_valid  (scan_delay_valid),
    .estimates_applied (estimates_applied),
    .hist_resume       (hist_resume),
    .mode_apply        (mode_apply),
    .apply_order       (apply_order),
    .apply_width       (apply_width),
    .apply_frame       (apply_frame),
    .mode_applied      (mode_applied),
    .order             (order),
    .width             (width),
    .phase_last        (phase_last),
    .hist_valid        (hist_valid),
    .hist_bin          (hist_bin),
    .slot_close        (slot_close),
    .window_end        (window_end),
    .window_hw         (window_hw),
    .slot_valid        (slot_valid),
    .slot_count        (slot_count),
    .slot_erased       (slot_erased),
    .slot_scale        (slot_scale),
    .slot_erase_metric (slot_erase_metric),
    .slot_data         (slot_data),
    .slot_index        (slot_index),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .frame_order       (frame_order),
    .frame_width       (frame_width),
    .frame_number      (frame_number),
    .next_order        (next_frame_order),
    .next_width        (next_frame_width),
    .frame_abort       (frame_abort),
    .lock              (lock),
    .lock_gained       (lock_gained),
    .lock_lost         (lock_lost)
  );

  phase_histogram u_histogram (
    .clk         (clk),
    .rst_n       (rst_n),
    .intake_rst  (intake_rst),
    .hist_valid  (hist_valid),
    .hist_bin    (hist_bin),
    .scan_start  (scan_start),
    .scan_length (scan_length),
    .scan_valid  (scan_valid),
    .scan_bin    (scan_bin),
    .scan_count  (scan_count),
    .scan_done   (scan_done),
    .ha_men      (ha_men),
    .ha_wen      (ha_wen),
    .ha_ren      (ha_ren),
    .ha_addr     (ha_addr),
    .ha_din      (ha_din),
    .ha_bm       (ha_bm),
    .ha_q        (ha_q),
    .hb_men      (hb_men),
    .hb_wen      (hb_wen),
    .hb_ren      (hb_ren),
    .hb_addr     (hb_addr),
    .hb_din      (hb_din),
    .hb_bm       (hb_bm)
  );

  sram_2p_256x32 u_hist_macro (
    .clk         (clk),
    .rst_n       (rst_n),
    .func_en     (1'b1),
    .a_men       (ha_men),
    .a_wen       (ha_wen),
    .a_ren       (ha_ren),
    .a_addr      (ha_addr),
    .a_din       (ha_din),
    .a_bm        (ha_bm),
    .a_q         (ha_q),
    .a_bist_en   (1'b0),
    .a_bist_men  (1'b0),
    .a_bist_wen  (1'b0),
    .a_bist_ren  (1'b0),
    .a_bist_addr (8'd0),
    .a_bist_din  (32'd0),
    .a_bist_bm   (32'd0),
    .b_men       (hb_men),
    .b_wen       (hb_wen),
    .b_ren       (hb_ren),
    .b_addr      (hb_addr),
    .b_din       (hb_din),
    .b_bm        (hb_bm),
    .b_q         (hb_q),
    .b_bist_en   (1'b0),
    .b_bist_men  (1'b0),
    .b_bist_wen  (1'b0),
    .b_bist_ren  (1'b0),
    .b_bist_addr (8'd0),
    .b_bist_din  (32'd0),
    .b_bist_bm   (32'd0)
  );

  mode_control #(.SCAN_OVERHEAD(`SCAN_OVERHEAD)) u_mode (
    .clk               (clk),
    .rst_n             (rst_n),
    .intake_rst        (intake_rst),
    .window_end        (window_end),
    .window_hw         (window_hw),
    .order             (order),
    .width             (width),
    .scan_start        (scan_start),
    .scan_length       (scan_length),
    .scan_valid        (scan_valid),
    .scan_bin          (scan_bin),
    .scan_count        (scan_count),
    .scan_done         (scan_done),
    .hist_resume       (hist_resume),
    .scan_delay        (scan_delay),
    .scan_delay_valid  (scan_delay_valid),
    .phase_corr        (phase_corr),
    .est_ready         (est_ready),
    .estimates_applied (estimates_applied),
    .override          (override),
    .scale_set         (scale_set),
    .hit_set           (hit_set),
    .erase_set         (erase_set),
    .scale             (scale),
    .hit_thr           (hit_thr),
    .erase_metric      (erase_metric),
    .est_valid         (est_valid),
    .scale_next        (scale_next),
    .hit_next          (hit_next),
    .erase_next        (erase_next),
    .signal            (signal),
    .background        (background),
    .rec_order         (rec_order),
    .rec_width         (rec_width),
    .rec_change        (rec_change),
    .next_order        (next_order),
    .next_width        (next_width),
    .apply_at          (apply_at),
    .apply_arm         (apply_arm),
    .mode_apply        (mode_apply),
    .apply_order       (apply_order),
    .apply_width       (apply_width),
    .apply_frame       (apply_frame),
    .mode_applied      (mode_applied)
  );

  slot_metric u_metric (
    .clk               (clk),
    .rst_n             (rst_n),
    .intake_rst        (intake_rst),
    .slot_valid        (slot_valid),
    .slot_count        (slot_count),
    .slot_erased       (slot_erased),
    .slot_scale        (slot_scale),
    .slot_erase_metric (slot_erase_metric),
    .slot_data         (slot_data),
    .slot_index        (slot_index),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .frame_order       (frame_order),
    .frame_width       (frame_width),
    .frame_number      (frame_number),
    .next_order        (next_frame_order),
    .next_width        (next_frame_width),
    .frame_abort       (frame_abort),
    .mw_en             (mw_en),
    .mw_buf            (mw_buf),
    .mw_macro          (mw_macro),
    .mw_addr           (mw_addr),
    .mw_din            (mw_din),
    .mw_bm             (mw_bm),
    .ho_valid          (ho_valid),
    .ho_buf            (ho_buf),
    .ho_order          (ho_order),
    .ho_width          (ho_width),
    .ho_frame          (ho_frame),
    .ho_next_order     (ho_next_order),
    .ho_next_width     (ho_next_width),
    .owner             (owner),
    .owner_clear       (owner_clear),
    .frame_dropped     (frame_dropped)
  );

  // METRIC BUFFER IMAGE
  reg [63:0] buffer_words [0:2047];  // buffer * 1024 + macro * 512 + address
  integer i;

  function [63:0] merge;
    input [63:0] old_word;
    input [63:0] new_word;
    input [63:0] mask;
    merge = (old_word & ~mask) | (new_word & mask);
  endfunction

  // MONITOR
  integer closes = 0;
  integer records = 0;
  integer stall_cycles = 0;
  integer overflows = 0;
  integer scan_cycles = -1;         // from a window end to est_ready
  integer ready_cycles = -1;        // from est_ready to the close using it
  integer scan_latency = 0;
  integer ready_margin = 1000000;
  reg     est_ready_last = 1'b0;
  integer dropped = 0;
  integer writes_while_owned = 0;
  integer hold_count [0:1];
  integer changes_left;
  integer change_next;
  integer word;
  reg     arm_request = 1'b0;
  reg     first_arm = 1'b0;
  reg     intake_rst_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_binner.close_due & u_binner.finish_stall & ~u_binner.change_ready)
        stall_cycles = stall_cycles + 1;
      if (fifo_overflow) begin
        overflows = overflows + 1;
        $fdisplay(log, "O %0d", closes);
      end
      if (u_binner.close_change & u_binner.change_finish)
        $fdisplay(log, "E %0d %0d %0d %0d %0d %0d %0d", closes, u_mode.scale_est,
                  u_mode.hit_est, u_mode.erase_est, u_mode.sig_pulse, u_mode.back_slot,
                  $signed(u_binner.change_correction));
      if (u_binner.close & u_binner.window_last)
        $fdisplay(log, "B %0d %0d", closes, u_binner.entry_reference);
      if (u_binner.close_change & u_binner.change_mode)
        $fdisplay(log, "M %0d %0d %0d", closes + 1, u_binner.change_order, u_binner.change_width);
      if (u_binner.close & ~intake_rst)
        closes = closes + u_binner.closed;
      if (slot_valid) begin
        records = records + 1;
        $fdisplay(log, "S %0d %0d %0d %0d %0d %0d %0d", slot_count, slot_erased, slot_scale,
                  slot_erase_metric, u_binner.hits[0], slot_data, slot_index);
      end
      if (u_binner.close & u_binner.window_last & ~intake_rst)
        scan_cycles = 0;
      else if (scan_cycles >= 0)
        scan_cycles = scan_cycles + 1;
      if (est_ready & ~est_ready_last) begin
        if (scan_cycles > scan_latency)
          scan_latency = scan_cycles;
        scan_cycles = -1;
        ready_cycles = 0;
      end else if (ready_cycles >= 0) begin
        ready_cycles = ready_cycles + 1;
      end
      if (u_binner.close_change & u_binner.change_finish & (ready_cycles >= 0)) begin
        if (ready_cycles < ready_margin)
          ready_margin = ready_cycles;
        ready_cycles = -1;
      end
      est_ready_last = est_ready;
      if (intake_rst & ~intake_rst_last)
        $fdisplay(log, "R %0d %0d", closes, records);
      if (force_search)
        $fdisplay(log, "F %0d %0d", closes, records);
      intake_rst_last = intake_rst;
      if (lock_gained)
        $fdisplay(log, "L gained %0d", records);
      if (lock_lost)
        $fdisplay(log, "L lost %0d", records);
      if (frame_dropped) begin
        dropped = dropped + 1;
        $fdisplay(log, "D %0d", records);
      end
      if (mw_en) begin
        if (owner[mw_buf])
          writes_while_owned = writes_while_owned + 1;
        word = mw_buf * 1024 + mw_macro * 512 + mw_addr;
        buffer_words[word] = merge(buffer_words[word], mw_din, mw_bm);
      end
      if (ho_valid) begin
        $fdisplay(log, "H %0d %0d %0d %0d %0d %0d", ho_frame, ho_buf, ho_order, ho_width,
                  ho_next_order, ho_next_width);
        for (i = 0; i < 1024; i = i + 1)
          $fdisplay(log, "W %016x %016x", buffer_words[ho_buf * 1024 + 512 + i / 2],
                    buffer_words[ho_buf * 1024 + i / 2]);
        hold_count[ho_buf] = cfg[8];
      end
    end
  end

  // DECODER STAND-IN
  always @(posedge clk) begin
    owner_clear <= 2'b00;
    for (i = 0; i < 2; i = i + 1) begin
      if (hold_count[i] > 0) begin
        hold_count[i] = hold_count[i] - 1;
        if (hold_count[i] == 0)
          owner_clear[i] <= 1'b1;
      end
    end
  end

  // MODE CHANGES AND TIMED WRITES
  // Each change is armed once lock is held and the previous one has applied.
  // A timed write is made once its event has been presented, one a cycle,
  // with reg_file's width limits and MISS_LIMIT 0 taken as 1.
  integer    events_sent = -1;
  integer    write_count = 0;
  integer    write_next = 0;
  integer    write_event;
  reg [15:0] write_value;

  always @(posedge clk) begin
    apply_arm <= first_arm;
    if (first_arm) begin
      next_order <= cfg[0][11:10];
      next_width <= cfg[0][9:0];
    end
    first_arm = 1'b0;
    if (lock_gained | mode_applied)
      arm_request <= 1'b1;
    if (arm_request & lock & ~mode_apply & ~apply_arm & (changes_left > 0)) begin
      arm_request <= 1'b0;
      apply_at    <= cfg[16 + 2 * change_next];
      next_order  <= cfg[17 + 2 * change_next][11:10];
      next_width  <= cfg[17 + 2 * change_next][9:0];
      apply_arm   <= 1'b1;
      changes_left = changes_left - 1;
      change_next = change_next + 1;
    end
    write_event = (write_next < write_count) ? writes[write_next][63:32] : -1;
    if (rst_n && write_event >= 0 && events_sent >= write_event) begin
      write_value = writes[write_next][15:0] + (writes[write_next][24] ? frame_number : 16'd0);
      $fdisplay(log, "P %0d %0d %0d", records, writes[write_next][22:16], write_value);
      case (writes[write_next][22:16])
        7'h04: begin
          next_order <= write_value[11:10];
          next_width <= (write_value[9:0] < 10'd80) ? 10'd80 :
                        ((write_value[9:0] > 10'd640) ? 10'd640 : write_value[9:0]);
        end
        7'h05: apply_at <= write_value;
        7'h06: if (write_value[0]) apply_arm <= 1'b1;
        7'h09: dead_time <= write_value[9:0];
        7'h0A: begin
          sync_thr   <= write_value[4:0];
          miss_limit <= (write_value[9:8] == 2'd0) ? 2'd1 : write_value[9:8];
        end
        7'h0B: hist_hw <= write_value[2:0];
        7'h13: begin
          scale_set <= write_value[3:0];
          hit_set   <= write_value[7:4];
          erase_set <= write_value[11:8];
        end
      endcase
      write_next = write_next + 1;
    end
  end

  // STIMULUS
  integer event_index;
  integer gap;
  integer stop;

  reg reset_request = 1'b0;
  reg search_request = 1'b0;

  always @(posedge clk) begin
    if (reset_request) begin
      reset_request = 1'b0;
      intake_rst <= 1'b1;
      repeat (16) @(posedge clk);
      intake_rst <= 1'b0;
    end
  end

  always @(posedge clk) begin
    force_search <= search_request;
    search_request = 1'b0;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL: no +case");
      $finish;
    end
    if (!$value$plusargs("log=%s", log_name))
      log_name = "frontend.log";
    $readmemh({case_name, ".cfg"}, cfg);
    $readmemh({case_name, ".evt"}, events);
    write_count = cfg[13];
    if (write_count > 0)
      $readmemh({case_name, ".wr"}, writes);
    dead_time  = cfg[1][9:0];
    sync_thr   = cfg[2][4:0];
    miss_limit = cfg[2][9:8];
    hist_hw    = cfg[3][2:0];
    scale_set  = cfg[5][3:0];
    hit_set    = cfg[5][7:4];
    erase_set  = cfg[5][11:8];
    log = $fopen(log_name, "w");
    hold_count[0] = 0;
    hold_count[1] = 0;
    changes_left = cfg[7];
    change_next = 0;
    for (i = 0; i < 2048; i = i + 1)
      buffer_words[i] = 64'd0;

    // reset asserted after time zero so that every asynchronous reset sees an edge
    #1000;
    rst_n <= 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    override <= cfg[4][1];

    // initial mode, armed before the stream
    repeat (400) @(posedge clk);
    first_arm = 1'b1;
    repeat (2) @(posedge clk);
    run <= cfg[4][0];

    @(posedge evt_clk);
    for (event_index = 0; event_index < {cfg[12], cfg[6]}; event_index = event_index + 1) begin
      gap = events[event_index][31:16];
      repeat (gap - 1) @(posedge evt_clk);
      #1000;
      evt_valid <= 1'b1;
      evt_data  <= events[event_index][15:0];
      @(posedge evt_clk);
      #1000;
      evt_valid <= 1'b0;
      events_sent = event_index;
      if (cfg[9] != 0 && event_index == cfg[9])
        reset_request = 1'b1;
      if (cfg[10] != 0 && event_index == cfg[10])
        search_request = 1'b1;
    end
    repeat (400) @(posedge evt_clk);
    $fdisplay(log, "X closes %0d stalls %0d overflows %0d dropped %0d owned_writes %0d scan_latency %0d ready_margin %0d",
              closes, stall_cycles, overflows, dropped, writes_while_owned, scan_latency,
              ready_margin);
    $fclose(log);
    $finish;
  end

endmodule
