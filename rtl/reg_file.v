// Host registers, interrupt status, counters and soft reset pulses.
module reg_file (
  input             clk,
  input             rst_n,

  // host access
  input             wr_valid,
  input      [6:0]  wr_addr,
  input      [15:0] wr_data,
  input             rd_req,
  input      [6:0]  rd_addr,
  output reg [15:0] rd_data,

  // status
  input             lock,
  input             est_valid,
  input             dec_busy,
  input             mode_armed,
  input      [1:0]  owner,
  input      [1:0]  mode_order,
  input      [9:0]  mode_width,
  input      [15:0] frame_number,
  input      [1:0]  rec_order,
  input      [9:0]  rec_width,
  input      [15:0] signal_est,
  input      [15:0] background_est,
  input      [3:0]  scale,
  input      [3:0]  hit_thr,
  input      [3:0]  erase_metric,
  input      [10:0] phase_last,
  input      [3:0]  iterations,
  input             bist_busy,
  input             bist_done,
  input      [9:0]  bist_fail,
  input             bist_reset,

  // events
  input             fifo_overflow,
  input             lock_gained,
  input             lock_lost,
  input             rec_change,
  input             frame_dropped,
  input             codeword_pushed,

  // controls
  output reg        run,
  output reg        override,
  output reg        force_search,
  output reg [1:0]  next_order,
  output reg [9:0]  next_width,
  output reg [15:0] apply_at,
  output reg        apply_arm,
  output     [3:0]  iter_max,
  output reg [9:0]  dead_time,
  output reg [4:0]  sync_thr,
  output     [1:0]  miss_limit,
  output reg [2:0]  hist_hw,
  output reg [3:0]  scale_set,
  output reg [3:0]  hit_set,
  output reg [3:0]  erase_set,
  output reg        bist_start,
  output reg        intake_rst,
  output reg        decoder_rst,
  output reg        output_rst,
  output reg        irq
);

  localparam [6:0] ADDR_ID           = 7'h00;
  localparam [6:0] ADDR_CONTROL      = 7'h01;
  localparam [6:0] ADDR_SOFT_RESET   = 7'h02;
  localparam [6:0] ADDR_MODE         = 7'h03;
  localparam [6:0] ADDR_NEXT_MODE    = 7'h04;
  localparam [6:0] ADDR_APPLY_AT     = 7'h05;
  localparam [6:0] ADDR_APPLY_ARM    = 7'h06;
  localparam [6:0] ADDR_FRAME        = 7'h07;
  localparam [6:0] ADDR_ITER_MAX     = 7'h08;
  localparam [6:0] ADDR_DEAD_TIME    = 7'h09;
  localparam [6:0] ADDR_SYNC         = 7'h0A;
  localparam [6:0] ADDR_HIST_WINDOW  = 7'h0B;
  localparam [6:0] ADDR_STATUS       = 7'h0C;
  localparam [6:0] ADDR_IRQ_STATUS   = 7'h0D;
  localparam [6:0] ADDR_IRQ_MASK     = 7'h0E;
  localparam [6:0] ADDR_REC_MODE     = 7'h0F;
  localparam [6:0] ADDR_SIGNAL       = 7'h10;
  localparam [6:0] ADDR_BACKGROUND   = 7'h11;
  localparam [6:0] ADDR_METRIC       = 7'h12;
  localparam [6:0] ADDR_METRIC_SET   = 7'h13;
  localparam [6:0] ADDR_PHASE        = 7'h14;
  localparam [6:0] ADDR_DROPPED      = 7'h15;
  localparam [6:0] ADDR_DECODED      = 7'h16;
  localparam [6:0] ADDR_ITERATIONS   = 7'h17;
  localparam [6:0] ADDR_BIST_CONTROL = 7'h18;
  localparam [6:0] ADDR_BIST_STATUS  = 7'h19;

  localparam [15:0] ID_VALUE = 16'h5052;

  // WRITE DECODE
  wire write_control;
  wire write_soft_reset;
  wire write_next_mode;
  wire write_apply_at;
  wire write_apply_arm;
  wire write_iter_max;
  wire write_dead_time;
  wire write_sync;
  wire write_hist_window;
  wire write_irq_status;
  wire write_irq_mask;
  wire write_metric_set;
  wire write_bist_control;

  assign write_control      = wr_valid & (wr_addr == ADDR_CONTROL);
  assign write_soft_reset   = wr_valid & (wr_addr == ADDR_SOFT_RESET);
  assign write_next_mode    = wr_valid & (wr_addr == ADDR_NEXT_MODE);
  assign write_apply_at     = wr_valid & (wr_addr == ADDR_APPLY_AT);
  assign write_apply_arm    = wr_valid & (wr_addr == ADDR_APPLY_ARM);
  assign write_iter_max     = wr_valid & (wr_addr == ADDR_ITER_MAX);
  assign write_dead_time    = wr_valid & (wr_addr == ADDR_DEAD_TIME);
  assign write_sync         = wr_valid & (wr_addr == ADDR_SYNC);
  assign write_hist_window  = wr_valid & (wr_addr == ADDR_HIST_WINDOW);
  assign write_irq_status   = wr_valid & (wr_addr == ADDR_IRQ_STATUS);
  assign write_irq_mask     = wr_valid & (wr_addr == ADDR_IRQ_MASK);
  assign write_metric_set   = wr_valid & (wr_addr == ADDR_METRIC_SET);
  assign write_bist_control = wr_valid & (wr_addr == ADDR_BIST_CONTROL);

  // width limits of NEXT_MODE, applied as the register is written
  wire [9:0] width_written;
  wire [9:0] width_limited;

  assign width_written = wr_data[9:0];
  assign width_limited = (width_written < 10'd80)  ? 10'd80  :
                         (width_written > 10'd640) ? 10'd640 : width_written;

  // CONFIGURATION
  reg [3:0] iter_max_field;
  reg [1:0] miss_limit_field;
  reg [5:0] irq_mask;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run              <= 1'b0;
      override         <= 1'b0;
      next_order       <= 2'd3;
      next_width       <= 10'd80;
      apply_at         <= 16'd0;
      iter_max_field   <= 4'd6;
      dead_time        <= 10'd40;
      sync_thr         <= 5'd12;
      miss_limit_field <= 2'd2;
      hist_hw          <= 3'd3;
      irq_mask         <= 6'd0;
      scale_set        <= 4'd4;
      hit_set          <= 4'd1;
      erase_set        <= 4'd0;
    end else begin
      if (write_control) begin
        run      <= wr_data[0];
        override <= wr_data[1];
      end
      if (write_next_mode) begin
        next_order <= wr_data[11:10];
        next_width <= width_limited;
      end
      if (write_apply_at)
        apply_at <= wr_data;
      if (write_iter_max)
        iter_max_field <= wr_data[3:0];
      if (write_dead_time)
        dead_time <= wr_data[9:0];
      if (write_sync) begin
        sync_thr         <= wr_data[4:0];
        miss_limit_field <= wr_data[9:8];
      end
      if (write_hist_window)
        hist_hw <= wr_data[2:0];
      if (write_irq_mask)
        irq_mask <= wr_data[5:0];
      if (write_metric_set) begin
        scale_set <= wr_data[3:0];
        hit_set   <= wr_data[7:4];
        erase_set <= wr_data[11:8];
      end
    end
  end

  assign iter_max   = (iter_max_field == 4'd0) ? 4'd1 : iter_max_field;
  assign miss_limit = (miss_limit_field == 2'd0) ? 2'd1 : miss_limit_field;

  // COMMAND PULSES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_search <= 1'b0;
      apply_arm    <= 1'b0;
      bist_start   <= 1'b0;
    end else begin
      force_search <= write_control & wr_data[2];
      apply_arm    <= write_apply_arm & wr_data[0];
      bist_start   <= write_bist_control & wr_data[0];
    end
  end

  // SOFT RESETS
  // Each pulse lasts 16 cycles from the write; a second write during the
  // pulse does not extend it. BIST holds all three for its whole run.
  // A CONTROL write that clears RUN while it is set starts the intake
  // reset as a SOFT_RESET write of bit 0 does, so that the time base takes
  // a new reference before RUN is set again.
  reg [4:0] intake_count;
  reg [4:0] decoder_count;
  reg [4:0] output_count;
  wire      intake_pulse;
  wire      decoder_pulse;
  wire      output_pulse;

  wire      intake_start;

  assign intake_start  = (write_soft_reset & wr_data[0]) | (write_control & run & ~wr_data[0]);
  assign intake_pulse  = (intake_count != 5'd0);
  assign decoder_pulse = (decoder_count != 5'd0);
  assign output_pulse  = (output_count != 5'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_count  <= 5'd0;
      decoder_count <= 5'd0;
      output_count  <= 5'd0;
      intake_rst    <= 1'b0;
      decoder_rst   <= 1'b0;
      output_rst    <= 1'b0;
    end else begin
      if (intake_start && !intake_pulse)
        intake_count <= 5'd16;
      else if (intake_pulse)
        intake_count <= intake_count - 5'd1;

      if (write_soft_reset && wr_data[1] && !decoder_pulse)
        decoder_count <= 5'd16;
      else if (decoder_pulse)
        decoder_count <= decoder_count - 5'd1;

      if (write_soft_reset && wr_data[2] && !output_pulse)
        output_count <= 5'd16;
      else if (output_pulse)
        output_count <= output_count - 5'd1;

      intake_rst  <= intake_start | (intake_pulse & (intake_count != 5'd1)) | bist_reset;
      decoder_rst <= (write_soft_reset & wr_data[1]) | (decoder_pulse & (decoder_count != 5'd1)) | bist_reset;
      output_rst  <= (write_soft_reset & wr_data[2]) | (output_pulse & (output_count != 5'd1)) | bist_reset;
    end
  end

  // STICKY STATUS
  reg overflow_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      overflow_seen <= 1'b0;
    else if (intake_rst)
      overflow_seen <= 1'b0;
    else if (fifo_overflow)
      overflow_seen <= 1'b1;
  end

  // INTERRUPTS
  // BIST done is taken at the rise of the done flag.
  reg        bist_done_last;
  reg  [5:0] irq_status;
  wire [5:0] irq_events;

  assign irq_events = {codeword_pushed,
                       bist_done & ~bist_done_last,
                       frame_dropped,
                       rec_change,
                       lock_lost,
                       lock_gained};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_last <= 1'b0;
      irq_status     <= 6'd0;
      irq            <= 1'b0;
    end else begin
      bist_done_last <= bist_done;
      if (write_irq_status)
        irq_status <= (irq_status & ~wr_data[5:0]) | irq_events;
      else
        irq_status <= irq_status | irq_events;
      irq <= |(irq_status & irq_mask);
    end
  end

  // COUNTERS
  reg [15:0] dropped_count;
  reg [15:0] decoded_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= 16'd0;
      decoded_count <= 16'd0;
    end else begin
      if (frame_dropped && dropped_count != 16'hFFFF)
        dropped_count <= dropped_count + 16'd1;
      if (codeword_pushed)
        decoded_count <= decoded_count + 16'd1;
    end
  end

  // READ DATA
  // The value is taken once at the request and held until the next one,
  // because spi_slave samples it in the SPI clock domain.
  reg [15:0] read_value;

  always @(*) begin
    case (rd_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value = {14'd0, override, run};
      ADDR_SOFT_RESET:   read_value = {13'd0, output_pulse, decoder_pulse, intake_pulse};
      ADDR_MODE:         read_value = {4'd0, mode_order, mode_width};
      ADDR_NEXT_MODE:    read_value = {4'd0, next_order, next_width};
      ADDR_APPLY_AT:     read_value = apply_at;
      ADDR_APPLY_ARM:    read_value = {15'd0, mode_armed};
      ADDR_FRAME:        read_value = frame_number;
      ADDR_ITER_MAX:     read_value = {12'd0, iter_max_field};
      ADDR_DEAD_TIME:    read_value = {6'd0, dead_time};
      ADDR_SYNC:         read_value = {6'd0, miss_limit_field, 3'd0, sync_thr};
      ADDR_HIST_WINDOW:  read_value = {13'd0, hist_hw};
      ADDR_STATUS:       read_value = {5'd0, mode_armed, owner, 3'd0, overflow_seen,
                                       bist_busy, dec_busy, est_valid, lock};
      ADDR_IRQ_STATUS:   read_value = {10'd0, irq_status};
      ADDR_IRQ_MASK:     read_value = {10'd0, irq_mask};
      ADDR_REC_MODE:     read_value = {4'd0, rec_order, rec_width};
      ADDR_SIGNAL:       read_value = signal_est;
      ADDR_BACKGROUND:   read_value = background_est;
      ADDR_METRIC:       read_value = {4'd0, erase_metric, hit_thr, scale};
      ADDR_METRIC_SET:   read_value = {4'd0, erase_set, hit_set, scale_set};
      ADDR_PHASE:        read_value = {{5{phase_last[10]}}, phase_last};
      ADDR_DROPPED:      read_value = dropped_count;
      ADDR_DECODED:      read_value = decoded_count;
      ADDR_ITERATIONS:   read_value = {12'd0, iterations};
      ADDR_BIST_CONTROL: read_value = {15'd0, bist_busy};
      ADDR_BIST_STATUS:  read_value = {bist_done, 5'd0, bist_fail};
      default:           read_value = 16'd0;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      rd_data <= 16'd0;
    else if (rd_req)
      rd_data <= read_value;
  end

endmodule
