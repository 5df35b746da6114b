// Receiver and decoder core: units, macros, collars, clocks and resets.
module ppmrx_core #(
  parameter LANES = 16
) (
  input         clk,
  input         evt_clk,
  input         rst_n,
  input         evt_valid,
  input  [15:0] evt_data,
  output        out_clk,
  output        out_valid,
  output        out_frame,
  output [7:0]  out_data,
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  output        irq,
  output        lock,
  input         scan_en,              // used by scan insertion only
  input         test_mode
);

  // TEST CLOCKS
  wire evt_clock;
  wire spi_clock;

  clock_mux u_evt_clk_mux (
    .func_clk  (evt_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (evt_clock)
  );

  clock_mux u_spi_clk_mux (
    .func_clk  (spi_sclk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (spi_clock)
  );

  // RESETS
  wire core_rst_n;
  wire core_release;
  wire evt_rst_n;
  wire evt_reset_source_n;
  reg  evt_reset_request_n;
  wire intake_rst;
  wire decoder_rst;
  wire output_rst;

  reset_sync u_clk_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_out_n    (core_rst_n),
    .release_next (core_release)
  );

  // The event side is reset by rst_n or the intake soft reset. A flop
  // gives the request a glitch-free source; in test mode rst_n drives it.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      evt_reset_request_n <= 1'b0;
    else
      evt_reset_request_n <= ~intake_rst;
  end

  sg13g2_mux2_1 u_evt_reset_mux (
    .A0 (evt_reset_request_n),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (evt_reset_source_n)
  );

  reset_sync u_evt_reset (
    .clk          (evt_clock),
    .rst_n        (evt_reset_source_n),
    .test_mode    (test_mode),
    .rst_out_n    (evt_rst_n),
    .release_next ()
  );

  // REGISTER FIELDS
  wire        run;
  wire        override;
  wire        force_search;
  wire [1:0]  next_order_set;
  wire [9:0]  next_width_set;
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

  // INTAKE
  wire        fifo_valid;
  wire [16:0] fifo_data;
  wire        fifo_valid2;
  wire [16:0] fifo_data2;
  wire        fifo_pop;
  wire        fifo_pop2;
  wire        fifo_overflow;

  evt_intake u_evt_intake (
    .evt_clk       (evt_clock),
    .evt_rst_n     (evt_rst_n),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .clk           (clk),
    .rst_n         (core_rst_n),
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

  // SLOT BINNER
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
  wire [1:0]  frame_next_order;
  wire [9:0]  frame_next_width;
  wire        frame_abort;
  wire        lock_gained;
  wire        lock_lost;

  slot_binner u_slot_binner (
    .clk               (clk),
    .rst_n             (core_rst_n),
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
    .slot_close        (),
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
    .next_order        (frame_next_order),
    .next_width        (frame_next_width),
    .frame_abort       (frame_abort),
    .lock              (lock),
    .lock_gained       (lock_gained),
    .lock_lost         (lock_lost)
  );

  // PHASE HISTOGRAM
  wire        scan_start;
  wire [8:0]  scan_length;
  wire        scan_valid;
  wire [7:0]  scan_bin;
  wire [31:0] scan_count;
  wire        scan_done;
  wire        hist_a_men;
  wire        hist_a_wen;
  wire        hist_a_ren;
  wire [7:0]  hist_a_addr;
  wire [31:0] hist_a_din;
  wire [31:0] hist_a_bm;
  wire [31:0] hist_a_q;
  wire        hist_b_men;
  wire        hist_b_wen;
  wire        hist_b_ren;
  wire [7:0]  hist_b_addr;
  wire [31:0] hist_b_din;
  wire [31:0] hist_b_bm;
  wire [31:0] hist_b_q;

  phase_histogram u_phase_histogram (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .intake_rst  (intake_rst),
    .hist_valid  (hist_valid),
    .hist_bin    (hist_bin),
    .scan_start  (scan_start),
    .scan_length (scan_length),
    .scan_valid  (scan_valid),
    .scan_bin    (scan_bin),
    .scan_count  (scan_count),
    .scan_done   (scan_done),
    .ha_men      (hist_a_men),
    .ha_wen      (hist_a_wen),
    .ha_ren      (hist_a_ren),
    .ha_addr     (hist_a_addr),
    .ha_din      (hist_a_din),
    .ha_bm       (hist_a_bm),
    .ha_q        (hist_a_q),
    .hb_men      (hist_b_men),
    .hb_wen      (hist_b_wen),
    .hb_ren      (hist_b_ren),
    .hb_addr     (hist_b_addr),
    .hb_din      (hist_b_din),
    .hb_bm       (hist_b_bm)
  );

  // MODE CONTROL
  wire [15:0] signal_est;
  wire [15:0] background_est;
  wire [1:0]  rec_order;
  wire [9:0]  rec_width;
  wire        rec_change;

  mode_control u_mode_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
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
    .signal            (signal_est),
    .background        (background_est),
    .rec_order         (rec_order),
    .rec_width         (rec_width),
    .rec_change        (rec_change),
    .next_order        (next_order_set),
    .next_width        (next_width_set),
    .apply_at          (apply_at),
    .apply_arm         (apply_arm),
    .mode_apply        (mode_apply),
    .apply_order       (apply_order),
    .apply_width       (apply_width),
    .apply_frame       (apply_frame),
    .mode_applied      (mode_applied)
  );

  // SLOT METRICS
  wire        mw_en;
  wire        mw_buf;
  wire        mw_macro;
  wire [8:0]  mw_addr;
  wire [63:0] mw_din;
  wire [63:0] mw_bm;
  wire        ho_valid;
  wire        ho_buf;
  wire [1:0]  ho_order;
  wire [1:0]  ho_next_order;
  wire [9:0]  ho_next_width;
  wire [1:0]  owner;
  wire [1:0]  owner_clear;
  wire        frame_dropped;

  slot_metric u_slot_metric (
    .clk               (clk),
    .rst_n             (core_rst_n),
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
    .next_order        (frame_next_order),
    .next_width        (frame_next_width),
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
    .ho_width          (),
    .ho_frame          (),
    .ho_next_order     (ho_next_order),
    .ho_next_width     (ho_next_width),
    .owner             (owner),
    .owner_clear       (owner_clear),
    .frame_dropped     (frame_dropped)
  );

  // DECODER
  wire         dec_busy;
  wire [3:0]   iterations;
  wire         out_room;
  wire         push_valid;
  wire [31:0]  push_data;
  wire         push_first;
  wire         push_last;
  wire         codeword_pushed;
  wire         mr_en;
  wire         mr_buf;
  wire [8:0]   mr_addr;
  wire [127:0] mr_q;

  wire         b0_a_men, b0_a_wen, b0_a_ren;
  wire [8:0]   b0_a_addr;
  wire [31:0]  b0_a_din, b0_a_bm, b0_a_q;
  wire         b0_b_men, b0_b_wen, b0_b_ren;
  wire [8:0]   b0_b_addr;
  wire [31:0]  b0_b_din, b0_b_bm, b0_b_q;
  wire         b1_a_men, b1_a_wen, b1_a_ren;
  wire [8:0]   b1_a_addr;
  wire [31:0]  b1_a_din, b1_a_bm, b1_a_q;
  wire         b1_b_men, b1_b_wen, b1_b_ren;
  wire [8:0]   b1_b_addr;
  wire [31:0]  b1_b_din, b1_b_bm, b1_b_q;
  wire         c0_men, c0_wen, c0_ren;
  wire [8:0]   c0_addr;
  wire [31:0]  c0_din, c0_bm, c0_q;
  wire         c1_men, c1_wen, c1_ren;
  wire [8:0]   c1_addr;
  wire [31:0]  c1_din, c1_bm, c1_q;

  decoder_core #(
    .LANES (LANES)
  ) u_decoder_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .decoder_rst   (decoder_rst),
    .test_en       (test_mode),
    .ho_valid      (ho_valid),
    .ho_buf        (ho_buf),
    .ho_order      (ho_order),
    .ho_next_order (ho_next_order),
    .ho_next_width (ho_next_width),
    .iter_max      (iter_max),
    .owner_clear   (owner_clear),
    .dec_busy      (dec_busy),
    .iterations    (iterations),
    .out_room      (out_room),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_first    (push_first),
    .push_last     (push_last),
    .mr_en         (mr_en),
    .mr_buf        (mr_buf),
    .mr_addr       (mr_addr),
    .mr_q          (mr_q),
    .b0_a_men      (b0_a_men),
    .b0_a_wen      (b0_a_wen),
    .b0_a_ren      (b0_a_ren),
    .b0_a_addr     (b0_a_addr),
    .b0_a_din      (b0_a_din),
    .b0_a_bm       (b0_a_bm),
    .b0_a_q        (b0_a_q),
    .b0_b_men      (b0_b_men),
    .b0_b_wen      (b0_b_wen),
    .b0_b_ren      (b0_b_ren),
    .b0_b_addr     (b0_b_addr),
    .b0_b_din      (b0_b_din),
    .b0_b_bm       (b0_b_bm),
    .b0_b_q        (b0_b_q),
    .b1_a_men      (b1_a_men),
    .b1_a_wen      (b1_a_wen),
    .b1_a_ren      (b1_a_ren),
    .b1_a_addr     (b1_a_addr),
    .b1_a_din      (b1_a_din),
    .b1_a_bm       (b1_a_bm),
    .b1_a_q        (b1_a_q),
    .b1_b_men      (b1_b_men),
    .b1_b_wen      (b1_b_wen),
    .b1_b_ren      (b1_b_ren),
    .b1_b_addr     (b1_b_addr),
    .b1_b_din      (b1_b_din),
    .b1_b_bm       (b1_b_bm),
    .b1_b_q        (b1_b_q),
    .c0_men        (c0_men),
    .c0_wen        (c0_wen),
    .c0_ren        (c0_ren),
    .c0_addr       (c0_addr),
    .c0_din        (c0_din),
    .c0_bm         (c0_bm),
    .c0_q          (c0_q),
    .c1_men        (c1_men),
    .c1_wen        (c1_wen),
    .c1_ren        (c1_ren),
    .c1_addr       (c1_addr),
    .c1_din        (c1_din),
    .c1_bm         (c1_bm),
    .c1_q          (c1_q)
  );

  // OUTPUT PORT
  wire        fifo_men;
  wire        fifo_wen;
  wire        fifo_ren;
  wire [7:0]  fifo_addr;
  wire [31:0] fifo_din;
  wire [31:0] fifo_q;

  output_port u_output_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reset_release (core_release),
    .test_mode     (test_mode),
    .decoder_rst   (decoder_rst),
    .output_rst    (output_rst),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_first    (push_first),
    .push_last     (push_last),
    .out_room      (out_room),
    .codeword_pushed (codeword_pushed),
    .fifo_men      (fifo_men),
    .fifo_wen      (fifo_wen),
    .fifo_ren      (fifo_ren),
    .fifo_addr     (fifo_addr),
    .fifo_din      (fifo_din),
    .fifo_q        (fifo_q),
    .out_clk       (out_clk),
    .out_valid     (out_valid),
    .out_frame     (out_frame),
    .out_data      (out_data)
  );

  // HOST INTERFACE
  wire        wr_valid;
  wire [6:0]  wr_addr;
  wire [15:0] wr_data;
  wire        rd_req;
  wire [6:0]  rd_addr;
  wire [15:0] rd_data;
  wire        bist_busy;
  wire        bist_done;
  wire [9:0]  bist_fail;
  wire        bist_reset;

  spi_slave u_spi_slave (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .spi_sclk  (spi_clock),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .wr_valid  (wr_valid),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  reg_file u_reg_file (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .lock           (lock),
    .est_valid      (est_valid),
    .dec_busy       (dec_busy),
    .mode_armed     (mode_apply),
    .owner          (owner),
    .mode_order     (order),
    .mode_width     (width),
    .frame_number   (frame_number),
    .rec_order      (rec_order),
    .rec_width      (rec_width),
    .signal_est     (signal_est),
    .background_est (background_est),
    .scale          (scale),
    .hit_thr        (hit_thr),
    .erase_metric   (erase_metric),
    .phase_last     (phase_last),
    .iterations     (iterations),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_reset     (bist_reset),
    .fifo_overflow  (fifo_overflow),
    .lock_gained    (lock_gained),
    .lock_lost      (lock_lost),
    .rec_change     (rec_change),
    .frame_dropped  (frame_dropped),
    .codeword_pushed (codeword_pushed),
    .run            (run),
    .override       (override),
    .force_search   (force_search),
    .next_order     (next_order_set),
    .next_width     (next_width_set),
    .apply_at       (apply_at),
    .apply_arm      (apply_arm),
    .iter_max       (iter_max),
    .dead_time      (dead_time),
    .sync_thr       (sync_thr),
    .miss_limit     (miss_limit),
    .hist_hw        (hist_hw),
    .scale_set      (scale_set),
    .hit_set        (hit_set),
    .erase_set      (erase_set),
    .bist_start     (bist_start),
    .intake_rst     (intake_rst),
    .decoder_rst    (decoder_rst),
    .output_rst     (output_rst),
    .irq            (irq)
  );

  // MEMORY BIST CONTROLLER
  wire       test_func_en;
  wire       test_en;
  wire       test_clear;
  wire       op_valid;
  wire       op_write;
  wire       op_data;
  wire       op_port_b;
  wire [8:0] op_addr;
  wire [9:0] collar_fail;

  mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bist_start   (bist_start),
    .collar_fail  (collar_fail),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_reset   (bist_reset),
    .test_func_en (test_func_en),
    .test_en      (test_en),
    .test_clear   (test_clear),
    .op_valid     (op_valid),
    .op_write     (op_write),
    .op_data      (op_data),
    .op_port_b    (op_port_b),
    .op_addr      (op_addr)
  );

  // METRIC BUFFER STEERING
  // Each slot-metric macro is driven by the writer while slot_metric
  // writes it and by the decoder's read port otherwise. Ping is A0 and A1,
  // pong is A2 and A3, and the first macro of a pair holds lanes 0 to 7.
  wire [3:0]  metric_men;
  wire [3:0]  metric_wen;
  wire [3:0]  metric_ren;
  wire [3:0]  metric_write_hit;
  wire [3:0]  metric_read_hit;
  wire [35:0] metric_addr;
  wire [63:0] a0_q;
  wire [63:0] a1_q;
  wire [63:0] a2_q;
  wire [63:0] a3_q;
  reg         read_buf_stage1;
  reg         read_buf_stage2;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : g_metric_port
      localparam [0:0] BUFFER = (m >= 2);
      localparam [0:0] MACRO  = (m == 1) || (m == 3);

      assign metric_write_hit[m] = mw_en & (mw_buf == BUFFER) & (mw_macro == MACRO);
      assign metric_read_hit[m]  = mr_en & (mr_buf == BUFFER);
      assign metric_men[m]       = metric_write_hit[m] | metric_read_hit[m];
      assign metric_wen[m]       = metric_write_hit[m];
      assign metric_ren[m]       = metric_read_hit[m] & ~metric_write_hit[m];
      assign metric_addr[9*m +: 9] = metric_write_hit[m] ? mw_addr : mr_addr;
    end
  endgenerate

  // The read data of a buffer is {second macro, first macro}. No buffer
  // may be written while the decoder owns it, and the writer and the
  // reader never meet on one macro.
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_buf_stage1 <= 1'b0;
      read_buf_stage2 <= 1'b0;
    end else begin
      read_buf_stage1 <= mr_buf;
      read_buf_stage2 <= read_buf_stage1;
      if (mw_en)
        assert (!owner[mw_buf]);
      assert ((metric_write_hit & metric_read_hit) == 4'd0);
    end
  end

  assign mr_q = read_buf_stage2 ? {a3_q, a2_q} : {a1_q, a0_q};

  // SLOT-METRIC MACROS A0 TO A3
  wire        a0_func_en, a0_bist_en, a0_bist_men, a0_bist_wen, a0_bist_ren;
  wire [8:0]  a0_bist_addr;
  wire [63:0] a0_bist_din, a0_bist_bm;

  mbist_collar #(.ADDR_WIDTH (9), .DATA_WIDTH (64), .DEPTH (512), .TWO_PORT (0)) u_a0_collar (
    .clk (clk), .rst_n (core_rst_n),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data), .op_port_b (op_port_b), .op_addr (op_addr),
    .func_en (a0_func_en),
    .a_bist_en (a0_bist_en), .a_bist_men (a0_bist_men), .a_bist_wen (a0_bist_wen), .a_bist_ren (a0_bist_ren),
    .a_bist_addr (a0_bist_addr), .a_bist_din (a0_bist_din), .a_bist_bm (a0_bist_bm),
    .b_bist_en (), .b_bist_men (), .b_bist_wen (), .b_bist_ren (), .b_bist_addr (), .b_bist_din (), .b_bist_bm (),
    .a_q (a0_q), .b_q (64'd0), .fail (collar_fail[0])
  );

  sram_1p_512x64 u_a0 (
    .clk (clk), .rst_n (core_rst_n), .func_en (a0_func_en),
    .men (metric_men[0]), .wen (metric_wen[0]), .ren (metric_ren[0]), .addr (metric_addr[8:0]),
    .din (mw_din), .bm (mw_bm), .q (a0_q),
    .bist_en (a0_bist_en), .bist_men (a0_bist_men), .bist_wen (a0_bist_wen), .bist_ren (a0_bist_ren),
    .bist_addr (a0_bist_addr), .bist_din (a0_bist_din), .bist_bm (a0_bist_bm)
  );

  wire        a1_func_en, a1_bist_en, a1_bist_men, a1_bist_wen, a1_bist_ren;
  wire [8:0]  a1_bist_addr;
  wire [63:0] a1_bist_din, a1_bist_bm;

  mbist_collar #(.ADDR_WIDTH (9), .DATA_WIDTH (64), .DEPTH (512), .TWO_PORT (0)) u_a1_collar (
    .clk (clk), .rst_n (core_rst_n),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data), .op_port_b (op_port_b), .op_addr (op_addr),
    .func_en (a1_func_en),
    .a_bist_en (a1_bist_en), .a_bist_men (a1_bist_men), .a_bist_wen (a1_bist_wen), .a_bist_ren (a1_bist_ren),
    .a_bist_addr (a1_bist_addr), .a_bist_din (a1_bist_din), .a_bist_bm (a1_bist_bm),
    .b_bist_en (), .b_bist_men (), .b_bist_wen (), .b_bist_ren (), .b_bist_addr (), .b_bist_din (), .b_bist_bm (),
    .a_q (a1_q), .b_q (64'd0), .fail (collar_fail[1])
  );

  sram_1p_512x64 u_a1 (
    .clk (clk), .rst_n (core_rst_n), .func_en (a1_func_en),
    .men (metric_men[1]), .wen (metric_wen[1]), .ren (metric_ren[1]), .addr (metric_addr[17:9]),
    .din (mw_din), .bm (mw_bm), .q (a1_q),
    .bist_en (a1_bist_en), .bist_men (a1_bist_men), .bist_wen (a1_bist_wen), .bist_ren (a1_bist_ren),
    .bist_addr (a1_bist_addr), .bist_din (a1_bist_din), .bist_bm (a1_bist_bm)
  );

  wire        a2_func_en, a2_bist_en, a2_bist_men, a2_bist_wen, a2_bist_ren;
  wire [8:0]  a2_bist_addr;
  wire [63:0] a2_bist_din, a2_bist_bm;

  mbist_collar #(.ADDR_WIDTH (9), .DATA_WIDTH (64), .DEPTH (512), .TWO_PORT (0)) u_a2_collar (
    .clk (clk), .rst_n (core_rst_n),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data), .op_port_b (op_port_b), .op_addr (op_addr),
    .func_en (a2_func_en),
    .a_bist_en (a2_bist_en), .a_bist_men (a2_bist_men), .a_bist_wen (a2_bist_wen), .a_bist_ren (a2_bist_ren),
    .a_bist_addr (a2_bist_addr), .a_bist_din (a2_bist_din), .a_bist_bm (a2_bist_bm),
    .b_bist_en (), .b_bist_men (), .b_bist_wen (), .b_bist_ren (), .b_bist_addr (), .b_bist_din (), .b_bist_bm (),
    .a_q (a2_q), .b_q (64'd0), .fail (collar_fail[2])
  );

  sram_1p_512x64 u_a2 (
    .clk (clk), .rst_n (core_rst_n), .func_en (a2_func_en),
    .men (metric_men[2]), .wen (metric_wen[2]), .ren (metric_ren[2]), .addr (metric_addr[26:18]),
    .din (mw_din), .bm (mw_bm), .q (a2_q),
    .bist_en (a2_bist_en), .bist_men (a2_bist_men), .bist_wen (a2_bist_wen), .bist_ren (a2_bist_ren),
    .bist_addr (a2_bist_addr), .bist_din (a2_bist_din), .bist_bm (a2_bist_bm)
  );

  wire        a3_func_en, a3_bist_en, a3_bist_men, a3_bist_wen, a3_bist_ren;
  wire [8:0]  a3_bist_addr;
  wire [63:0] a3_bist_din, a3_bist_bm;

  mbist_collar #(.ADDR_WIDTH (9), .DATA_WIDTH (64), .DEPTH (512), .TWO_PORT (0)) u_a3_collar (
    .clk (clk), .rst_n (core_rst_n),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data), .op_port_b (op_port_b), .op_addr (op_addr),
    .func_en (a3_func_en),
    .a_bist_en (a3_bist_en), .a_bist_men (a3_bist_men), .a_bist_wen (a3_bist_wen), .a_bist_ren (a3_bist_ren),
    .a_bist_addr (a3_bist_addr), .a_bist_din (a3_bist_din), .a_bist_bm (a3_bist_bm),
    .b_bist_en (), .b_bist_men (), .b_bist_wen (), .b_bist_ren (), .b_bist_addr (), .b_bist_din (), .b_bist_bm (),
    .a_q (a3_q), .b_q (64'd0), .fail (collar_fail[3])
  );

  sram_1p_512x64 u_a3 (
    .clk (clk), .rst_n (core_rst_n), .func_en (a3_func_en),
    .men (metric_men[3]), .wen (metric_wen[3]), .ren (metric_ren[3]), .addr (metric_addr[35:27]),
    .din (mw_din), .bm (mw_bm), .q (a3_q),
    .bist_en (a3_bist_en), .bist_men (a3_bist_men), .bist_wen (a3_bist_wen), .bist_ren (a3_bist_ren),
    .bist_addr (a3_bist_addr), .bist_din (a3_bist_din), .bist_bm (a3_bist_bm)
  );

  // EXTRINSIC MACROS B0 AND B1
  wire        b0_func_en;
  wire        b0_a_bist_en, b0_a_bist_men, b0_a_bist_wen, b0_a_bist_ren;
  wire        b0_b_bist_en, b0_b_bist_men, b0_b_bist_wen, b0_b_bist_ren;
  wire [8:0]  b0_a_bist_addr, b0_b_bist_addr;
  wire [31:0] b0_a_bist_din, b0_a_bist_bm, b0_b_bist_din, b0_b_bist_bm;

  mbist_collar #(.ADDR_WIDTH (9), .DATA_WIDTH (32), .DEPTH (512), .TWO_PORT (1)) u_b0_collar (
    .clk (clk), .rst_n (core_rst_n),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data), .op_port_b (op_port_b), .op_addr (op_addr),
    .func_en (b0_func_en),
    .a_bist_en (b0_a_bist_en), .a_bist_men (b0_a_bist_men), .a_bist_wen (b0_a_bist_wen), .a_bist_ren (b0_a_bist_ren),
    .a_bist_addr (b0_a_bist_addr), .a_bist_din (b0_a_bist_din), .a_bist_bm (b0_a_bist_bm),
    .b_bist_en (b0_b_bist_en), .b_bist_men (b0_b_bist_men), .b_bist_wen (b0_b_bist_wen), .b_bist_ren (b0_b_bist_ren),
    .b_bist_addr (b0_b_bist_addr), .b_bist_din (b0_b_bist_din), .b_bist_bm (b0_b_bist_bm),
    .a_q (b0_a_q), .b_q (b0_b_q), .fail (collar_fail[4])
  );

  sram_2p_512x32 u_b0 (
    .clk (clk), .rst_n (core_rst_n), .func_en (b0_func_en),
    .a_men (b0_a_men), .a_wen (b0_a_wen), .a_ren (b0_a_ren), .a_addr (b0_a_addr),
    .a_din (b0_a_din), .a_bm (b0_a_bm), .a_q (b0_a_q),
    .a_bist_en (b0_a_bist_en), .a_bist_men (b0_a_bist_men), .a_bist_wen (b0_a_bist_wen), .a_bist_ren (b0_a_bist_ren),
    .a_bist_addr (b0_a_bist_addr), .a_bist_din (b0_a_bist_din), .a_bist_bm (b0_a_bist_bm),
    .b_men (b0_b_men), .b_wen (b0_b_wen), .b_ren (b0_b_ren), .b_addr (b0_b_addr),
    .b_din (b0_b_din), .b_bm (b0_b_bm), .b_q (b0_b_q),
    .b_bist_en (b0_b_bist_en), .b_bist_men (b0_b_bist_men), .b_bist_wen (b0_b_bist_wen), .b_bist_ren (b0_b_bist_ren),
    .b_bist_addr (b0_b_bist_addr), .b_bist_din (b0_b_bist_din), .b_bist_bm (b0_b_bist_bm)
  );

  wire        b1_func_en;
  wire        b1_a_bist_en, b1_a_bist_men, b1_a_bist_wen, b1_a_bist_ren;
  wire        b1_b_bist_en, b1_b_bist_men, b1_b_bist_wen, b1_b_bist_ren;
  wire [8:0]  b1_a_bist_addr, b1_b_bist_addr;
  wire [31:0] b1_a_bist_din, b1_a_bist_bm, b1_b_bist_din, b1_b_bist_bm;

  mbist_collar #(.ADDR_WIDTH (9), .DATA_WIDTH (32), .DEPTH (512), .TWO_PORT (1)) u_b1_collar (
    .clk (clk), .rst_n (core_rst_n),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data), .op_port_b (op_port_b), .op_addr (op_addr),
    .func_en (b1_func_en),
    .a_bist_en (b1_a_bist_en), .a_bist_men (b1_a_bist_men), .a_bist_wen (b1_a_bist_wen), .a_bist_ren (b1_a_bist_ren),
    .a_bist_addr (b1_a_bist_addr), .a_bist_din (b1_a_bist_din), .a_bist_bm (b1_a_bist_bm),
    .b_bist_en (b1_b_bist_en), .b_bist_men (b1_b_bist_men), .b_bist_wen (b1_b_bist_wen), .b_bist_ren (b1_b_bist_ren),
    .b_bist_addr (b1_b_bist_addr), .b_bist_din (b1_b_bist_din), .b_bist_bm (b1_b_bist_bm),
    .a_q (b1_a_q), .b_q (b1_b_q), .fail (collar_fail[5])
  );

  sram_2p_512x32 u_b1 (
    .clk (clk), .rst_n (core_rst_n), .func_en (b1_func_en),
    .a_men (b1_a_men), .a_wen (b1_a_wen), .a_ren (b1_a_ren), .a_addr (b1_a_addr),
    .a_din (b1_a_din), .a_bm (b1_a_bm), .a_q (b1_a_q),
    .a_bist_en (b1_a_bist_en), .a_bist_men (b1_a_bist_men), .a_bist_wen (b1_a_bist_wen), .a_bist_ren (b1_a_bist_ren),
    .a_bist_addr (b1_a_bist_addr), .a_bist_din (b1_a_bist_din), .a_bist_bm (b1_a_bist_bm),
    .b_men (b1_b_men), .b_wen (b1_b_wen), .b_ren (b1_b_ren), .b_addr (b1_b_addr),
    .b_din (b1_b_din), .b_bm (b1_b_bm), .b_q (b1_b_q),
    .b_bist_en (b1_b_bist_en), .b_bist_men (b1_b_bist_men), .b_bist_wen (b1_b_bist_wen), .b_bist_ren (b1_b_bist_ren),
    .b_bist_addr (b1_b_bist_addr), .b_bist_din (b1_b_bist_din), .b_bist_bm (b1_b_bist_bm)
  );

  // FORWARD-METRIC MACROS C0 AND C1
  wire        c0_func_en, c0_bist_en, c0_bist_men, c0_bist_wen, c0_bist_ren;
  wire [8:0]  c0_bist_addr;
  wire [31:0] c0_bist_din, c0_bist_bm;

  mbist_collar #(.ADDR_WIDTH (9), .DATA_WIDTH (32), .DEPTH (512), .TWO_PORT (0)) u_c0_collar (
    .clk (clk), .rst_n (core_rst_n),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data), .op_port_b (op_port_b), .op_addr (op_addr),
    .func_en (c0_func_en),
    .a_bist_en (c0_bist_en), .a_bist_men (c0_bist_men), .a_bist_wen (c0_bist_wen), .a_bist_ren (c0_bist_ren),
    .a_bist_addr (c0_bist_addr), .a_bist_din (c0_bist_din), .a_bist_bm (c0_bist_bm),
    .b_bist_en (), .b_bist_men (), .b_bist_wen (), .b_bist_ren (), .b_bist_addr (), .b_bist_din (), .b_bist_bm (),
    .a_q (c0_q), .b_q (32'd0), .fail (collar_fail[6])
  );

  sram_1p_512x32 u_c0 (
    .clk (clk), .rst_n (core_rst_n), .func_en (c0_func_en),
    .men (c0_men), .wen (c0_wen), .ren (c0_ren), .addr (c0_addr),
    .din (c0_din), .bm (c0_bm), .q (c0_q),
    .bist_en (c0_bist_en), .bist_men (c0_bist_men), .bist_wen (c0_bist_wen), .bist_ren (c0_bist_ren),
    .bist_addr (c0_bist_addr), .bist_din (c0_bist_din), .bist_bm (c0_bist_bm)
  );

  wire        c1_func_en, c1_bist_en, c1_bist_men, c1_bist_wen, c1_bist_ren;
  wire [8:0]  c1_bist_addr;
  wire [31:0] c1_bist_din, c1_bist_bm;

  mbist_collar #(.ADDR_WIDTH (9), .DATA_WIDTH (32), .DEPTH (512), .TWO_PORT (0)) u_c1_collar (
    .clk (clk), .rst_n (core_rst_n),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data), .op_port_b (op_port_b), .op_addr (op_addr),
    .func_en (c1_func_en),
    .a_bist_en (c1_bist_en), .a_bist_men (c1_bist_men), .a_bist_wen (c1_bist_wen), .a_bist_ren (c1_bist_ren),
    .a_bist_addr (c1_bist_addr), .a_bist_din (c1_bist_din), .a_bist_bm (c1_bist_bm),
    .b_bist_en (), .b_bist_men (), .b_bist_wen (), .b_bist_ren (), .b_bist_addr (), .b_bist_din (), .b_bist_bm (),
    .a_q (c1_q), .b_q (32'd0), .fail (collar_fail[7])
  );

  sram_1p_512x32 u_c1 (
    .clk (clk), .rst_n (core_rst_n), .func_en (c1_func_en),
    .men (c1_men), .wen (c1_wen), .ren (c1_ren), .addr (c1_addr),
    .din (c1_din), .bm (c1_bm), .q (c1_q),
    .bist_en (c1_bist_en), .bist_men (c1_bist_men), .bist_wen (c1_bist_wen), .bist_ren (c1_bist_ren),
    .bist_addr (c1_bist_addr), .bist_din (c1_bist_din), .bist_bm (c1_bist_bm)
  );

  // HISTOGRAM MACRO
  wire        hist_func_en;
  wire        hist_a_bist_en, hist_a_bist_men, hist_a_bist_wen, hist_a_bist_ren;
  wire        hist_b_bist_en, hist_b_bist_men, hist_b_bist_wen, hist_b_bist_ren;
  wire [7:0]  hist_a_bist_addr, hist_b_bist_addr;
  wire [31:0] hist_a_bist_din, hist_a_bist_bm, hist_b_bist_din, hist_b_bist_bm;

  mbist_collar #(.ADDR_WIDTH (8), .DATA_WIDTH (32), .DEPTH (256), .TWO_PORT (1)) u_hist_collar (
    .clk (clk), .rst_n (core_rst_n),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data), .op_port_b (op_port_b), .op_addr (op_addr),
    .func_en (hist_func_en),
    .a_bist_en (hist_a_bist_en), .a_bist_men (hist_a_bist_men), .a_bist_wen (hist_a_bist_wen), .a_bist_ren (hist_a_bist_ren),
    .a_bist_addr (hist_a_bist_addr), .a_bist_din (hist_a_bist_din), .a_bist_bm (hist_a_bist_bm),
    .b_bist_en (hist_b_bist_en), .b_bist_men (hist_b_bist_men), .b_bist_wen (hist_b_bist_wen), .b_bist_ren (hist_b_bist_ren),
    .b_bist_addr (hist_b_bist_addr), .b_bist_din (hist_b_bist_din), .b_bist_bm (hist_b_bist_bm),
    .a_q (hist_a_q), .b_q (hist_b_q), .fail (collar_fail[8])
  );

  sram_2p_256x32 u_hist (
    .clk (clk), .rst_n (core_rst_n), .func_en (hist_func_en),
    .a_men (hist_a_men), .a_wen (hist_a_wen), .a_ren (hist_a_ren), .a_addr (hist_a_addr),
    .a_din (hist_a_din), .a_bm (hist_a_bm), .a_q (hist_a_q),
    .a_bist_en (hist_a_bist_en), .a_bist_men (hist_a_bist_men), .a_bist_wen (hist_a_bist_wen), .a_bist_ren (hist_a_bist_ren),
    .a_bist_addr (hist_a_bist_addr), .a_bist_din (hist_a_bist_din), .a_bist_bm (hist_a_bist_bm),
    .b_men (hist_b_men), .b_wen (hist_b_wen), .b_ren (hist_b_ren), .b_addr (hist_b_addr),
    .b_din (hist_b_din), .b_bm (hist_b_bm), .b_q (hist_b_q),
    .b_bist_en (hist_b_bist_en), .b_bist_men (hist_b_bist_men), .b_bist_wen (hist_b_bist_wen), .b_bist_ren (hist_b_bist_ren),
    .b_bist_addr (hist_b_bist_addr), .b_bist_din (hist_b_bist_din), .b_bist_bm (hist_b_bist_bm)
  );

  // OUTPUT FIFO MACRO
  wire        out_func_en, out_bist_en, out_bist_men, out_bist_wen, out_bist_ren;
  wire [7:0]  out_bist_addr;
  wire [31:0] out_bist_din, out_bist_bm;

  mbist_collar #(.ADDR_WIDTH (8), .DATA_WIDTH (32), .DEPTH (256), .TWO_PORT (0)) u_out_collar (
    .clk (clk), .rst_n (core_rst_n),
    .test_func_en (test_func_en), .test_en (test_en), .test_clear (test_clear),
    .op_valid (op_valid), .op_write (op_write), .op_data (op_data), .op_port_b (op_port_b), .op_addr (op_addr),
    .func_en (out_func_en),
    .a_bist_en (out_bist_en), .a_bist_men (out_bist_men), .a_bist_wen (out_bist_wen), .a_bist_ren (out_bist_ren),
    .a_bist_addr (out_bist_addr), .a_bist_din (out_bist_din), .a_bist_bm (out_bist_bm),
    .b_bist_en (), .b_bist_men (), .b_bist_wen (), .b_bist_ren (), .b_bist_addr (), .b_bist_din (), .b_bist_bm (),
    .a_q (fifo_q), .b_q (32'd0), .fail (collar_fail[9])
  );

  sram_1p_256x32 u_out (
    .clk (clk), .rst_n (core_rst_n), .func_en (out_func_en),
    .men (fifo_men), .wen (fifo_wen), .ren (fifo_ren), .addr (fifo_addr),
    .din (fifo_din), .bm (32'hFFFFFFFF), .q (fifo_q),
    .bist_en (out_bist_en), .bist_men (out_bist_men), .bist_wen (out_bist_wen), .bist_ren (out_bist_ren),
    .bist_addr (out_bist_addr), .bist_din (out_bist_din), .bist_bm (out_bist_bm)
  );

endmodule
