// Window scan, signal and background estimates, metric settings and mode changes.
module mode_control #(
  parameter SCAN_OVERHEAD = 160     // core cycles allowed beyond one a bin
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        intake_rst,
  input  wire        window_end,
  input  wire [2:0]  window_hw,
  input  wire [1:0]  order,
  input  wire [9:0]  width,
  output reg         scan_start,
  output reg  [8:0]  scan_length,
  input  wire        scan_valid,
  input  wire [7:0]  scan_bin,
  input  wire [31:0] scan_count,
  input  wire        scan_done,
  output reg         hist_resume,
  output reg  [13:0] scan_delay,
  output reg         scan_delay_valid,
  output reg  [10:0] phase_corr,
  output reg         est_ready,
  input  wire        estimates_applied,
  input  wire        override,
  input  wire [3:0]  scale_set,
  input  wire [3:0]  hit_set,
  input  wire [3:0]  erase_set,
  output reg  [3:0]  scale,
  output reg  [3:0]  hit_thr,
  output reg  [3:0]  erase_metric,
  output reg         est_valid,
  output reg  [3:0]  scale_next,
  output reg  [3:0]  hit_next,
  output reg  [3:0]  erase_next,
  output reg  [15:0] signal,
  output reg  [15:0] background,
  output reg  [1:0]  rec_order,
  output reg  [9:0]  rec_width,
  output reg         rec_change,
  input  wire [1:0]  next_order,
  input  wire [9:0]  next_width,
  input  wire [15:0] apply_at,
  input  wire        apply_arm,
  output reg         mode_apply,
  output reg  [1:0]  apply_order,
  output reg  [9:0]  apply_width,
  output reg  [15:0] apply_frame,
  input  wire        mode_applied
);

  localparam [4:0] STATE_IDLE      = 5'd0;
  localparam [4:0] STATE_DELAY_MUL = 5'd1;
  localparam [4:0] STATE_DELAY_DIV = 5'd2;
  localparam [4:0] STATE_SCAN      = 5'd3;
  localparam [4:0] STATE_WRAP_NEXT = 5'd4;
  localparam [4:0] STATE_WRAP_PREV = 5'd5;
  localparam [4:0] STATE_PHASE     = 5'd6;
  localparam [4:0] STATE_BACK_MUL  = 5'd7;
  localparam [4:0] STATE_BACK_DIV  = 5'd8;
  localparam [4:0] STATE_BACK_DONE = 5'd9;
  localparam [4:0] STATE_SIG_DIV   = 5'd10;
  localparam [4:0] STATE_SIG       = 5'd11;
  localparam [4:0] STATE_RATIO_DIV = 5'd12;
  localparam [4:0] STATE_SCALE     = 5'd13;
  localparam [4:0] STATE_ERASE_MUL = 5'd14;
  localparam [4:0] STATE_COMMIT    = 5'd15;
  localparam [4:0] STATE_READY     = 5'd16;
  localparam [4:0] STATE_WAIT      = 5'd17;

  // The scan delay in 250 ps units is (NB + SCAN_OVERHEAD) core cycles of
  // 8.47 ns, that is (NB + SCAN_OVERHEAD) * 847 / 25 truncated.
  localparam [8:0] OVERHEAD = SCAN_OVERHEAD;

  reg [4:0] state;

  // WINDOW PARAMETERS
  reg [9:0] window_width;
  reg [1:0] window_order;
  reg [2:0] hw;
  reg [1:0] bin_shift;
  reg [8:0] bin_range;              // NB

  // SCAN RESULTS
  reg [23:0] total;                 // H
  reg [23:0] peak_sum;              // Sw
  reg [23:0] peak_count;
  reg [7:0]  peak_bin;              // b*
  reg [23:0] last1;                 // newest bin
  reg [23:0] last2;
  reg [23:0] first0;
  reg [23:0] first1;
  reg [1:0]  need_next;
  reg [1:0]  need_prev;
  reg        scan_finished;

  // ESTIMATES
  reg [22:0] back_slot;             // bg, Q8
  reg [26:0] sig_pulse;             // sp, Q8
  reg [3:0]  scale_est;
  reg [3:0]  hit_est;
  reg [3:0]  erase_est;
  reg [1:0]  rec_order_est;
  reg [9:0]  rec_width_est;
  reg [3:0]  scale_applied;
  reg [3:0]  hit_applied;
  reg [3:0]  erase_applied;

  // SERIAL ARITHMETIC
  reg [32:0] acc;                   // product, dividend and quotient
  reg [22:0] remainder;
  reg [22:0] divisor;
  reg [25:0] multiplicand;
  reg [8:0]  multiplier;
  reg [5:0]  steps;

  // SCAN INPUT FLOPS
  // The histogram read data is taken into flops before the peak compare and
  // sums, one cycle later than the scan control in the sequence below.
  reg        bin_valid;
  reg [7:0]  bin_index;
  reg [23:0] bin_count;
  reg        bin_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_index <= 8'd0;
      bin_count <= 24'd0;
      bin_done  <= 1'b0;
    end else begin
      bin_valid <= scan_valid & ~intake_rst;
      bin_index <= scan_bin;
      bin_count <= (scan_count[31:24] != 8'd0) ? 24'hFFFFFF : scan_count[23:0];
      bin_done  <= scan_done & ~intake_rst;
    end
  end

  // restoring division step
  wire [23:0] remainder_shift = {remainder[22:0], acc[32]};
  wire [24:0] trial = {1'b0, remainder_shift} - {2'd0, divisor};
  wire        trial_fits = ~trial[24];
  wire [32:0] quotient_step = {acc[31:0], trial_fits};
  wire [22:0] remainder_next = trial_fits ? trial[22:0] : remainder_shift[22:0];

  // shift-and-add multiplication step
  wire [32:0] product_step = {acc[31:0], 1'b0} + (multiplier[8] ? {7'd0, multiplicand} : 33'd0);

  // MODE OF THE CLOSED SLOT
  // window_end comes two cycles after the window's last close, when a mode
  // applied at that close has already changed order and width. The copies
  // skip the cycle of mode_applied, so they give the scan the mode that the
  // window's last slot was counted at.
  reg [1:0] closed_order;
  reg [9:0] closed_width;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_order <= 2'd3;
      closed_width <= 10'd80;
    end else if (!mode_applied) begin
      closed_order <= order;
      closed_width <= width;
    end
  end

  // window sizes
  wire [1:0] width_shift = (closed_width > 10'd512) ? 2'd2 : ((closed_width > 10'd256) ? 2'd1 : 2'd0);
  wire [9:0] width_round = closed_width + ((10'd1 << width_shift) - 10'd1);
  wire [9:0] width_bins_full = width_round >> width_shift;
  wire [8:0] width_bins = width_bins_full[8:0];

  // phase correction, limited by the binner while locked
  wire [11:0] peak_phase = {4'd0, peak_bin} << bin_shift;
  wire [11:0] peak_centre = peak_phase + (12'd1 << bin_shift >> 1);
  wire [11:0] correction = peak_centre - {3'd0, window_width[9:1]};

  // signal
  wire [23:0] sig_window = (peak_sum > acc[23:0]) ? peak_sum - acc[23:0] : 24'd0;
  wire [3:0]  left_shift = {2'd0, window_order} - {1'b0, hw};
  wire [3:0]  right_shift = {1'b0, hw} - {2'd0, window_order};
  wire [26:0] sig_scaled = ({1'b0, window_order} >= hw) ? ({3'd0, sig_window} << left_shift[1:0])
                                                : ({3'd0, sig_window} >> right_shift[2:0]);
  wire [3:0]  back_shift = {1'b0, hw} + 4'd2;
  wire [24:0] back_full = acc[24:0] >> back_shift;

  // metric scale
  wire [9:0] ratio = (acc[32:10] != 23'd0) ? 10'd1023 : acc[9:0];
  wire [3:0] ratio_rank = {3'd0, ratio >= 10'd5}   + {3'd0, ratio >= 10'd10}  +
                          {3'd0, ratio >= 10'd17}  + {3'd0, ratio >= 10'd24}  +
                          {3'd0, ratio >= 10'd34}  + {3'd0, ratio >= 10'd45}  +
                          {3'd0, ratio >= 10'd58}  + {3'd0, ratio >= 10'd73}  +
                          {3'd0, ratio >= 10'd92}  + {3'd0, ratio >= 10'd114} +
                          {3'd0, ratio >= 10'd141} + {3'd0, ratio >= 10'd173} +
                          {3'd0, ratio >= 10'd211} + {3'd0, ratio >= 10'd258};
  wire [3:0] scale_found = ratio_rank + 4'd1;

  // hit threshold and erasure share
  wire [24:0] back_triple = {1'b0, back_slot, 1'b0} + {2'd0, back_slot};
  wire [17:0] hit_full = {1'b0, back_triple[24:8]} + 18'd1;
  wire [26:0] pulse_share = sig_pulse >> ({1'b0, window_order} + 3'd2);

  // SCAN COLLECTION
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total         <= 24'd0;
      peak_sum      <= 24'd0;
      peak_count    <= 24'd0;
      peak_bin      <= 8'd0;
      last1         <= 24'd0;
      last2         <= 24'd0;
      first0        <= 24'd0;
      first1        <= 24'd0;
      need_next     <= 2'd0;
      need_prev     <= 2'd0;
      scan_finished <= 1'b0;
    end else if (intake_rst) begin
      scan_finished <= 1'b0;
    end else if (state == STATE_IDLE) begin
      total         <= 24'd0;
      peak_sum      <= 24'd0;
      peak_count    <= 24'd0;
      peak_bin      <= 8'd0;
      need_next     <= 2'd0;
      need_prev     <= 2'd0;
      scan_finished <= 1'b0;
    end else if (state == STATE_WRAP_NEXT) begin
      // the five bin_range around the peak wrap at NB
      if (need_next == 2'd2)
        peak_sum <= peak_sum + first0 + first1;
      else if (need_next == 2'd1)
        peak_sum <= peak_sum + first0;
    end else if (state == STATE_WRAP_PREV) begin
      if (need_prev == 2'd2)
        peak_sum <= peak_sum + last1 + last2;
      else if (need_prev == 2'd1)
        peak_sum <= peak_sum + last1;
    end else begin
      if (bin_done)
        scan_finished <= 1'b1;
      if (bin_valid) begin
        total <= total + bin_count;
        last1 <= bin_count;
        last2 <= last1;
        if (bin_index == 8'd0)
          first0 <= bin_count;
        if (bin_index == 8'd1)
          first1 <= bin_count;
        if (bin_index == 8'd0 || bin_count > peak_count) begin
          peak_count <= bin_count;
          peak_bin   <= bin_index;
          peak_sum   <= bin_count + ((bin_index >= 8'd1) ? last1 : 24'd0)
                                  + ((bin_index >= 8'd2) ? last2 : 24'd0);
          need_next  <= 2'd2;
          need_prev  <= (bin_index == 8'd0) ? 2'd2 : ((bin_index == 8'd1) ? 2'd1 : 2'd0);
        end else if (need_next != 2'd0) begin
          peak_sum  <= peak_sum + bin_count;
          need_next <= need_next - 2'd1;
        end
      end
    end
  end

  // ESTIMATE SEQUENCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STATE_IDLE;
      window_width     <= 10'd0;
      window_order     <= 2'd0;
      hw               <= 3'd0;
      bin_shift        <= 2'd0;
      bin_range             <= 9'd0;
      back_slot        <= 23'd0;
      sig_pulse        <= 27'd0;
      scale_est        <= 4'd4;
      hit_est          <= 4'd1;
      erase_est        <= 4'd0;
      rec_order_est    <= 2'd3;
      rec_width_est    <= 10'd80;
      acc              <= 33'd0;
      remainder        <= 23'd0;
      divisor          <= 23'd0;
      multiplicand     <= 26'd0;
      multiplier       <= 9'd0;
      steps            <= 6'd0;
      scan_start       <= 1'b0;
      scan_length      <= 9'd0;
      hist_resume      <= 1'b0;
      scan_delay       <= 14'd0;
      scan_delay_valid <= 1'b0;
      phase_corr       <= 11'd0;
      est_ready        <= 1'b0;
    end else if (intake_rst) begin
      state            <= STATE_IDLE;
      scan_start       <= 1'b0;
      hist_resume      <= 1'b0;
      scan_delay_valid <= 1'b0;
      est_ready        <= 1'b0;
    end else begin
      scan_start  <= 1'b0;
      hist_resume <= 1'b0;

      case (state)
        STATE_IDLE: begin
          // The clear after a reset ends with a done pulse of its own.
          if (scan_done)
            hist_resume <= 1'b1;
          if (window_end) begin
            state        <= STATE_DELAY_MUL;
            scan_start   <= 1'b1;
            scan_length  <= width_bins;
            window_width <= closed_width;
            window_order <= closed_order;
            hw           <= window_hw;
            bin_shift    <= width_shift;
            bin_range         <= width_bins;
            acc          <= 33'd0;
            multiplicand <= 26'd847;
            multiplier   <= width_bins + OVERHEAD;
            steps        <= 6'd8;
          end
        end

        // scan delay, while the histogram is read
        STATE_DELAY_MUL: begin
          acc        <= product_step;
          multiplier <= {multiplier[7:0], 1'b0};
          if (steps == 6'd0) begin
            state     <= STATE_DELAY_DIV;
            remainder <= 23'd0;
            divisor   <= 23'd25;
            steps     <= 6'd32;
          end else begin
            steps <= steps - 6'd1;
          end
        end

        STATE_DELAY_DIV: begin
          acc       <= quotient_step;
          remainder <= remainder_next;
          if (steps == 6'd0) begin
            state            <= STATE_SCAN;
            scan_delay       <= quotient_step[13:0];
            scan_delay_valid <= 1'b1;
          end else begin
            steps <= steps - 6'd1;
          end
        end

        // The histogram clears the bins above NB for up to 89 cycles after
        // scan_done. The 120 cycles of the steps below must cover that clear.
        STATE_SCAN: begin
          if (scan_finished)
            state <= STATE_WRAP_NEXT;
        end

        STATE_WRAP_NEXT: begin
          state <= STATE_WRAP_PREV;
        end

        STATE_WRAP_PREV: begin
          state <= STATE_PHASE;
        end

        STATE_PHASE: begin
          state        <= STATE_BACK_MUL;
          phase_corr   <= correction[10:0];
          acc          <= 33'd0;
          multiplicand <= {2'd0, total - peak_sum};
          multiplier   <= bin_range;
          steps        <= 6'd8;
        end

        // Bw = (H - Sw) * NB / (NB - 5)
        STATE_BACK_MUL: begin
          acc        <= product_step;
          multiplier <= {multiplier[7:0], 1'b0};
          if (steps == 6'd0) begin
            state     <= STATE_BACK_DIV;
            remainder <= 23'd0;
            divisor   <= {14'd0, bin_range - 9'd5};
            steps     <= 6'd32;
          end else begin
            steps <= steps - 6'd1;
          end
        end

        STATE_BACK_DIV: begin
          acc       <= quotient_step;
          remainder <= remainder_next;
          if (steps == 6'd0)
            state <= STATE_BACK_DONE;
          else
            steps <= steps - 6'd1;
        end

        // bg, then Bw * 5 / NB
        STATE_BACK_DONE: begin
          state     <= STATE_SIG_DIV;
          back_slot <= back_full[22:0];
          acc       <= {6'd0, acc[24:0], 2'd0} + {8'd0, acc[24:0]};
          remainder <= 23'd0;
          divisor   <= {14'd0, bin_range};
          steps     <= 6'd32;
        end

        STATE_SIG_DIV: begin
          acc       <= quotient_step;
          remainder <= remainder_next;
          if (steps == 6'd0)
            state <= STATE_SIG;
          else
            steps <= steps - 6'd1;
        end

        // sp, then r = (sp << 4) / max(bg, 1)
        STATE_SIG: begin
          state     <= STATE_RATIO_DIV;
          sig_pulse <= sig_scaled;
          acc       <= {2'd0, sig_scaled, 4'd0};
          remainder <= 23'd0;
          divisor   <= (back_slot == 23'd0) ? 23'd1 : back_slot;
          steps     <= 6'd32;
        end

        STATE_RATIO_DIV: begin
          acc       <= quotient_step;
          remainder <= remainder_next;
          if (steps == 6'd0)
            state <= STATE_SCALE;
          else
            steps <= steps - 6'd1;
        end

        // erase = ((bg + (sp >> m)) * scale) >> 10
        STATE_SCALE: begin
          state        <= STATE_ERASE_MUL;
          scale_est    <= scale_found;
          acc          <= 33'd0;
          multiplicand <= {3'd0, back_slot} + pulse_share[25:0];
          multiplier   <= {scale_found, 5'd0};
          steps        <= 6'd3;
        end

        STATE_ERASE_MUL: begin
          acc        <= product_step;
          multiplier <= {multiplier[7:0], 1'b0};
          if (steps == 6'd0)
            state <= STATE_COMMIT;
          else
            steps <= steps - 6'd1;
        end

        STATE_COMMIT: begin
          state     <= STATE_READY;
          erase_est <= (acc[32:10] > 23'd15) ? 4'd15 : acc[13:10];
          hit_est   <= (hit_full > 18'd15) ? 4'd15 : hit_full[3:0];
          if (sig_pulse >= 27'd4096)
            rec_order_est <= 2'd0;
          else if (sig_pulse >= 27'd2048)
            rec_order_est <= 2'd1;
          else if (sig_pulse >= 27'd1024)
            rec_order_est <= 2'd2;
          else
            rec_order_est <= 2'd3;
          if (back_slot >= 23'd256 && window_width >= 10'd160)
            rec_width_est <= {1'b0, window_width[9:1]};
          else if (back_slot < 23'd26 && sig_pulse < 27'd512 && window_width <= 10'd320)
            rec_width_est <= {window_width[8:0], 1'b0};
          else
            rec_width_est <= window_width;
        end

        STATE_READY: begin
          state     <= STATE_WAIT;
          est_ready <= 1'b1;
        end

        default: begin
          if (estimates_applied) begin
            state            <= STATE_IDLE;
            est_ready        <= 1'b0;
            scan_delay_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // SETTINGS IN USE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid     <= 1'b0;
      scale_applied <= 4'd4;
      hit_applied   <= 4'd1;
      erase_applied <= 4'd0;
      signal        <= 16'd0;
      background    <= 16'd0;
      rec_order     <= 2'd3;
      rec_width     <= 10'd80;
    end else if (intake_rst) begin
      est_valid <= 1'b0;
    end else if (estimates_applied) begin
      est_valid     <= 1'b1;
      scale_applied <= scale_est;
      hit_applied   <= hit_est;
      erase_applied <= erase_est;
      signal        <= (sig_pulse > 27'd65535) ? 16'hFFFF : sig_pulse[15:0];
      background    <= (back_slot > 23'd65535) ? 16'hFFFF : back_slot[15:0];
      rec_order     <= rec_order_est;
      rec_width     <= rec_width_est;
    end
  end

  // Settings are muxed from flops so that they change in the cycle after
  // the binner has applied the estimates.
  always @(*) begin
    scale        = override ? scale_set : (est_valid ? scale_applied : 4'd4);
    hit_thr      = override ? hit_set : (est_valid ? hit_applied : 4'd1);
    erase_metric = override ? erase_set : (est_valid ? erase_applied : 4'd0);
    scale_next   = override ? scale_set : scale_est;
    hit_next     = override ? hit_set : hit_est;
    erase_next   = override ? erase_set : erase_est;
  end

  // RECOMMENDATION CHANGE
  reg  rec_differs;
  wire rec_differs_now = est_valid & ((rec_order != order) | (rec_width != width));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_differs <= 1'b0;
      rec_change  <= 1'b0;
    end else begin
      rec_differs <= rec_differs_now;
      rec_change  <= rec_differs_now & ~rec_differs;
    end
  end

  // ARMED MODE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_apply  <= 1'b0;
      apply_order <= 2'd3;
      apply_width <= 10'd80;
      apply_frame <= 16'd0;
    end else if (apply_arm) begin
      mode_apply  <= 1'b1;
      apply_order <= next_order;
      apply_width <= (next_width < 10'd80) ? 10'd80 :
                     ((next_width > 10'd640) ? 10'd640 : next_width);
      apply_frame <= apply_at;
    end else if (mode_applied) begin
      mode_apply <= 1'b0;
    end
  end

endmodule
