// Time base, slot binning, marker search and frame position.
module slot_binner (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        intake_rst,
  input  wire        fifo_valid,
  input  wire [16:0] fifo_data,
  input  wire        fifo_valid2,
  input  wire [16:0] fifo_data2,
  output wire        fifo_pop,
  output wire        fifo_pop2,
  input  wire [9:0]  dead_time,
  input  wire [2:0]  hist_hw,
  input  wire [4:0]  sync_thr,
  input  wire [1:0]  miss_limit,
  input  wire        force_search,
  input  wire [3:0]  scale,
  input  wire [3:0]  hit_thr,
  input  wire [3:0]  erase_metric,
  input  wire        est_valid,
  input  wire [3:0]  scale_next,
  input  wire [3:0]  hit_next,
  input  wire [3:0]  erase_next,
  input  wire        est_ready,
  input  wire [10:0] phase_corr,
  input  wire [13:0] scan_delay,
  input  wire        scan_delay_valid,
  output reg         estimates_applied,
  input  wire        hist_resume,
  input  wire        mode_apply,
  input  wire [1:0]  apply_order,
  input  wire [9:0]  apply_width,
  input  wire [15:0] apply_frame,
  output reg         mode_applied,
  output reg  [1:0]  order,
  output reg  [9:0]  width,
  output reg  [10:0] phase_last,
  output reg         hist_valid,
  output reg  [7:0]  hist_bin,
  output reg         slot_close,
  output reg         window_end,
  output reg  [2:0]  window_hw,
  output reg         slot_valid,
  output reg  [3:0]  slot_count,
  output reg         slot_erased,
  output reg  [3:0]  slot_scale,
  output reg  [3:0]  slot_erase_metric,
  output reg         slot_data,
  output reg  [13:0] slot_index,
  output reg         frame_start,
  output reg         frame_end,
  output reg  [1:0]  frame_order,
  output reg  [9:0]  frame_width,
  output reg  [15:0] frame_number,
  output reg  [1:0]  next_order,
  output reg  [9:0]  next_width,
  output reg         frame_abort,
  output reg         lock,
  output reg         lock_gained,
  output reg         lock_lost
);

  // FRAME CONSTANTS
  function [13:0] frame_slots_last;
    input [1:0] code;
    case (code)
      2'd0:    frame_slots_last = 14'd4159;
      2'd1:    frame_slots_last = 14'd5591;
      2'd2:    frame_slots_last = 14'd8447;
      default: frame_slots_last = 14'd13631;
    endcase
  endfunction

  function [13:0] marker_slots_last;
    input [1:0] code;
    case (code)
      2'd0:    marker_slots_last = 14'd63;
      2'd1:    marker_slots_last = 14'd127;
      2'd2:    marker_slots_last = 14'd255;
      default: marker_slots_last = 14'd511;
    endcase
  endfunction

  function integer marker_symbol;
    input integer k;
    case (k)
      0:       marker_symbol = 0;
      1:       marker_symbol = 17;
      2:       marker_symbol = 5;
      3:       marker_symbol = 28;
      4:       marker_symbol = 11;
      5:       marker_symbol = 22;
      6:       marker_symbol = 3;
      7:       marker_symbol = 30;
      8:       marker_symbol = 14;
      9:       marker_symbol = 9;
      10:      marker_symbol = 25;
      11:      marker_symbol = 6;
      12:      marker_symbol = 19;
      13:      marker_symbol = 1;
      14:      marker_symbol = 26;
      default: marker_symbol = 12;
    endcase
  endfunction

  // Position in the hit history (0 is the slot closed before the scored
  // one) of marker symbol k's pulse at order 4 << code.
  function integer tap_index;
    input integer code;
    input integer k;
    integer symbols;
    begin
      symbols   = 4 << code;
      tap_index = 16 * symbols - 2 - (k * symbols + marker_symbol(k) % symbols);
    end
  endfunction

  // SLOT STATE
  // The grid holds the ends of the next few slots, so that up to CLOSES
  // slots close in one cycle with no adder on the decision path.
  localparam integer CLOSES = 4;
  localparam integer RECORDS = 8;

  reg        running;
  reg [23:0] slot_start;            // T
  reg [23:0] slot_end1;             // T + W
  reg [23:0] slot_end2;             // T + 2W
  reg [23:0] slot_end3;
  reg [23:0] slot_end4;
  reg [23:0] slot_end5;
  reg [3:0]  count;
  reg        blind_active;
  reg [12:0] blind_start;           // B0, low bits
  reg [12:0] blind_end;             // B1, low bits
  reg        change_ready;
  reg        change_decided;
  reg [23:0] change_corrected;      // next start with the whole correction
  reg [23:0] change_high;           // next start at the upper limit
  reg [23:0] change_low;            // next start at the lower limit
  reg        change_above;          // correction above the upper limit
  reg        change_below;          // correction below the lower limit
  reg [10:0] change_whole_value;
  reg [10:0] change_limited_value;
  reg [23:0] change_start;
  reg [1:0]  change_order;
  reg [9:0]  change_width;
  reg        change_mode;
  reg        change_finish;
  reg [10:0] change_correction;

  // TIME BASE
  // The FIFO shows its first two entries (A and B). Their times are formed
  // here and pushed into a four-entry queue of timed entries. The pops
  // depend on the registered queue fill only, so the close decision below
  // never reaches the intake.
  reg        started;
  reg [23:0] reference_a;           // R of entry A
  reg [23:0] reference_b;           // R of entry B
  reg [23:0] idle_time_a;           // R - 1024 of entry A
  reg [23:0] idle_time_b;
  reg        entry_valid;
  reg [23:0] entry_reference;       // R of the entry being binned
  reg [23:0] entry_time;
  reg        entry_event;
  reg        entry_dead;
  wire       take;

  wire        event_a = fifo_data[16];
  wire        event_b = fifo_data2[16];
  wire [14:0] offset_a = fifo_data[14:0] - reference_a[14:0];
  wire [14:0] offset_b = fifo_data2[14:0] - reference_b[14:0];
  wire [23:0] time_a = event_a ? reference_a + {{9{offset_a[14]}}, offset_a} : idle_time_a;
  wire [23:0] time_b = event_b ? reference_b + {{9{offset_b[14]}}, offset_b} : idle_time_b;
  wire [23:0] stamp_a = {9'd0, fifo_data[14:0]};

  // entry pops
  reg  [2:0]  queue_fill;
  wire        queue_room_two = ~queue_fill[2] & ~(queue_fill[1] & queue_fill[0]);

  assign fifo_pop = fifo_valid & ~queue_fill[2];
  assign fifo_pop2 = started & fifo_valid2 & queue_room_two;

  wire [1:0]  pushes = fifo_pop2 ? 2'd2 : {1'b0, fifo_pop & (started | event_a)};
  wire [49:0] push_a = started ? {event_a, fifo_data[15], reference_a, time_a}
                               : {1'b1, fifo_data[15], stamp_a, stamp_a};
  wire [49:0] push_b = {event_b, fifo_data2[15], reference_b, time_b};

  // queue of timed entries, {event, dead, R, t}
  reg  [49:0] queue [0:3];

  wire        head_valid = (queue_fill != 3'd0);
  wire        next_valid = queue_fill[2] | queue_fill[1];
  wire [23:0] head_time = queue[0][23:0];
  wire [23:0] next_time = queue[1][23:0];
  wire        head_event = queue[0][49];
  wire        next_event = queue[1][49];

  // An entry without an event can close no slot if it is no later than
  // the entry being binned, or if it ends before the open slot. Such
  // entries are dropped, two a cycle, even while the entry being binned
  // closes slots. Without this a sparse stream at 20 ns slots would need
  // more than one core cycle an event clock cycle. The slot end test does
  // not wait for the take: an entry held for a close is at or past the
  // slot end, so the first test already covers it.
  wire [17:0] entry_after_a = entry_time[17:0] - head_time[17:0];
  wire [17:0] a_after_end = head_time[17:0] - slot_end1[17:0];
  wire [17:0] entry_after_b = entry_time[17:0] - next_time[17:0];
  wire [17:0] b_after_end = next_time[17:0] - slot_end1[17:0];
  wire        a_idle = entry_valid & head_valid & ~head_event &
                       (~entry_after_a[17] | (running & a_after_end[17]));
  wire        b_idle = next_valid & ~next_event &
                       (~entry_after_b[17] | (running & b_after_end[17]));
  wire        want_entry = ~entry_valid | take;
  wire        load_a = want_entry & head_valid & ~a_idle;
  wire        load_b = want_entry & a_idle & next_valid & ~b_idle;
  wire        use_a = head_valid & (want_entry | a_idle);
  wire        use_b = a_idle & next_valid & (b_idle | want_entry);
  wire [1:0]  uses = use_b ? 2'd2 : {1'b0, use_a};

  // new entries behind the queued ones, then the used ones shifted out
  reg  [49:0] merged [0:5];
  integer j;

  always @(*) begin
    merged[0] = queue[0];
    merged[1] = queue[1];
    merged[2] = queue[2];
    merged[3] = queue[3];
    merged[4] = push_b;
    merged[5] = push_b;
    for (j = 0; j < 4; j = j + 1) begin
      if (queue_fill == j)
        merged[j] = push_a;
      else if (queue_fill == j - 1)
        merged[j] = push_b;
    end
  end

  wire [2:0] queue_fill_pushed = queue_fill + {1'b0, pushes};
  wire [2:0] queue_fill_next = use_b ? queue_fill_pushed - 3'd2 :
                               (use_a ? queue_fill_pushed - 3'd1 : queue_fill_pushed);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_fill <= 3'd0;
      queue[0]   <= 50'd0;
      queue[1]   <= 50'd0;
      queue[2]   <= 50'd0;
      queue[3]   <= 50'd0;
    end else begin
      queue_fill <= intake_rst ? 3'd0 : queue_fill_next;
      case (uses)
        2'd0: begin
          queue[0] <= merged[0];
          queue[1] <= merged[1];
          queue[2] <= merged[2];
          queue[3] <= merged[3];
        end
        2'd1: begin
          queue[0] <= merged[1];
          queue[1] <= merged[2];
          queue[2] <= merged[3];
          queue[3] <= merged[4];
        end
        default: begin
          queue[0] <= merged[2];
          queue[1] <= merged[3];
          queue[2] <= merged[4];
          queue[3] <= merged[5];
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started         <= 1'b0;
      reference_a     <= 24'd0;
      reference_b     <= 24'd0;
      idle_time_a     <= 24'd0;
      idle_time_b     <= 24'd0;
    end else if (intake_rst) begin
      started         <= 1'b0;
      reference_a     <= 24'd0;
      reference_b     <= 24'd0;
      idle_time_a     <= 24'd0;
      idle_time_b     <= 24'd0;
    end else if (!started) begin
      // entries before the first event are discarded
      if (fifo_valid & event_a) begin
        started         <= 1'b1;
        reference_a     <= stamp_a + 24'd40;
        reference_b     <= stamp_a + 24'd80;
        idle_time_a     <= stamp_a - 24'd984;
        idle_time_b     <= stamp_a - 24'd944;
      end
    end else if (fifo_pop2) begin
      reference_a <= reference_a + 24'd80;
      reference_b <= reference_b + 24'd80;
      idle_time_a <= idle_time_a + 24'd80;
      idle_time_b <= idle_time_b + 24'd80;
    end else if (fifo_pop) begin
      reference_a <= reference_b;
      reference_b <= reference_b + 24'd40;
      idle_time_a <= idle_time_b;
      idle_time_b <= idle_time_b + 24'd40;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid     <= 1'b0;
      entry_reference <= 24'd0;
      entry_time      <= 24'd0;
      entry_event     <= 1'b0;
      entry_dead      <= 1'b0;
    end else if (intake_rst) begin
      entry_valid     <= 1'b0;
      entry_reference <= 24'd0;
      entry_time      <= 24'd0;
      entry_event     <= 1'b0;
      entry_dead      <= 1'b0;
    end else if (load_a) begin
      entry_valid     <= 1'b1;
      entry_reference <= queue[0][47:24];
      entry_time      <= head_time;
      entry_event     <= head_event;
      entry_dead      <= queue[0][48];
    end else if (load_b) begin
      entry_valid     <= 1'b1;
      entry_reference <= queue[1][47:24];
      entry_time      <= next_time;
      entry_event     <= next_event;
      entry_dead      <= queue[1][48];
    end else if (take) begin
      entry_valid <= 1'b0;
    end
  end

  // WINDOW STATE
  reg        counting;
  reg        resume_pending;
  reg [16:0] window_left;
  reg        scan_waiting;
  reg [23:0] scan_begin;
  reg        deadline_set;
  reg [23:0] scan_deadline;

  // FRAME STATE
  // An intake reset leaves the hit history as it is: no search is made
  // before the first estimates, a window of at least 1,024 closes later, by
  // which time every bit has been replaced.
  reg [510:0] hits;
  reg [13:0]  position;
  reg [15:0]  frame_count;
  reg [13:0]  data_index;
  reg         in_data;
  reg [1:0]   misses;

  // CLOSE RECORD
  reg        record_valid;
  reg [3:0]  record_count;
  reg        record_erased;
  reg        record_hit;
  reg [1:0]  record_order;
  reg [9:0]  record_width;
  reg [1:0]  record_next_order;
  reg [9:0]  record_next_width;
  reg [3:0]  record_scale;
  reg [3:0]  record_erase;
  reg        record_est;
  reg        record_window_end;

  // RECORD QUEUE
  // One entry a close cycle: the first slot's record and the erasure of
  // the empty slots closed with it, which the frame position expands.
  reg [22:0] records [0:RECORDS-1];
  reg [2:0]  record_write;
  reg [2:0]  record_read;
  reg [3:0]  record_fill;           // entries
  reg [5:0]  record_pending;        // closes not yet taken by the frame position
  reg [1:0]  expand_left;           // empty slots of the entry being taken
  reg [2:0]  expand_erased;
  reg        expand_hit;
  reg [1:0]  queued_order;          // mode of the closes in the queue
  reg [9:0]  queued_width;

  // MARKER SCORE
  // The score of a closed slot uses the hits before it only, because no
  // marker tap falls on the slot itself. The score test is registered for
  // every order from the hit history of the next cycle, so the cycle that
  // uses it only selects by order. A new SYNC threshold acts one cycle late.
  function [4:0] ones;
    input [15:0] bits;
    integer n;
    begin
      ones = 5'd0;
      for (n = 0; n < 16; n = n + 1)
        ones = ones + {4'd0, bits[n]};
    end
  endfunction

  wire        hits_shift = record_valid & ~intake_rst;
  wire [15:0] taps_next [0:3];
  reg  [3:0]  score_passed;         // score at or above SYNC, by order

  genvar k;
  genvar code;
  generate
    for (code = 0; code < 4; code = code + 1) begin : g_order
      for (k = 0; k < 16; k = k + 1) begin : g_tap
        localparam integer TAP = tap_index(code, k);
        assign taps_next[code][k] = hits_shift ? hits[TAP - 1] : hits[TAP];
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      score_passed <= 4'd0;
    else begin
      score_passed[0] <= (ones(taps_next[0]) >= sync_thr);
      score_passed[1] <= (ones(taps_next[1]) >= sync_thr);
      score_passed[2] <= (ones(taps_next[2]) >= sync_thr);
      score_passed[3] <= (ones(taps_next[3]) >= sync_thr);
    end
  end

  wire [1:0] score_order = record_valid ? record_order : order;
  wire       score_pass = score_passed[score_order];

  // CLOSE DECISION
  // An entry's time lies within 2^14 units of R and the grid within a slot
  // of an earlier entry's time, so 18-bit differences give the exact order
  // for any stream, lost entries included.
  wire [17:0] from_start = entry_time[17:0] - slot_start[17:0];
  wire [17:0] from_end1 = entry_time[17:0] - slot_end1[17:0];
  wire [17:0] from_end2 = entry_time[17:0] - slot_end2[17:0];
  wire [17:0] from_end3 = entry_time[17:0] - slot_end3[17:0];
  wire [17:0] from_end4 = entry_time[17:0] - slot_end4[17:0];
  wire [17:0] from_end5 = entry_time[17:0] - slot_end5[17:0];
  wire        past_end2 = ~from_end2[17];
  wire        past_end3 = ~from_end3[17];
  wire        past_end4 = ~from_end4[17];
  wire        past_end5 = ~from_end5[17];
  wire        close_due = running & entry_valid & ~from_end1[17];

  // The estimates of a window take effect at the first close whose entry
  // is scan_delay units after the entry that ended the window. Closes wait
  // if they are not ready by then, which the delay is chosen to avoid.
  wire [23:0] past_deadline = entry_reference - scan_deadline;
  wire        finish_time = scan_waiting & deadline_set & ~past_deadline[23];
  wire        finish_stall = finish_time & ~est_ready;

  // The binner runs ahead of the frame position by the records still to be
  // taken. An armed mode can apply only at a frame end or, when a missed
  // marker drops lock, at a marker end, so those closes take the change
  // path and the three before them close one at a time.
  wire [13:0] last_position = frame_slots_last(order);
  wire [13:0] marker_position = marker_slots_last(order);
  wire        armed = mode_apply & ~mode_applied;
  wire [13:0] close_position = position + {8'd0, record_pending} + {13'd0, record_valid};
  wire [13:0] to_frame_end = last_position - close_position;
  wire [13:0] to_marker_end = marker_position - close_position;
  wire        at_change = (to_frame_end == 14'd0) | (to_marker_end == 14'd0);
  wire        near_change = (to_frame_end < 14'd4) | (to_marker_end < 14'd4);
  wire        hold_mode = armed & (~lock | at_change);

  // A close that may change the slot grid (estimates with their phase
  // correction, or an armed mode) takes three cycles: set-up, decision and
  // close. The decision must know whether this close gains or drops lock,
  // so it first waits for the queued closes to be taken while unlocked or
  // when a marker end is among them. While locked elsewhere, no queued
  // close can change lock or the frame count.
  wire change_wanted = finish_time | hold_mode;
  wire marker_ahead = (position <= marker_position) & (close_position >= marker_position);
  wire settled = (record_pending == 6'd0) | (lock & ~marker_ahead);

  // Other closes go up to four a cycle, never across a window end, a
  // counting restart or a possible mode change, and the entry is taken in
  // the same cycle when it lies in the slot after them.
  wire        window_free = counting ? (window_left >= 17'd4) : ~resume_pending;
  wire        multiple = window_free & ~(armed & lock & near_change) & (record_fill != RECORDS);
  wire [2:0]  closes = ~multiple ? 3'd1 : (past_end4 ? 3'd4 : (past_end3 ? 3'd3 : (past_end2 ? 3'd2 : 3'd1)));
  wire        beyond = multiple ? past_end5 : past_end2;

  wire close_change = close_due & change_decided;
  wire close_plain = close_due & ~change_ready & ~change_wanted & (record_fill != RECORDS);
  wire prepare = close_due & ~change_ready & change_wanted & ~finish_stall & settled;
  wire decide = change_ready & ~change_decided;
  wire close = close_change | close_plain;
  wire finishing = close_change & change_finish;
  wire [2:0] closed = close_plain ? closes : {2'd0, close_change};

  assign take = entry_valid & (~running | ~close_due | (close_plain & ~beyond));

  // ENTRY
  wire       start = take & ~running;
  wire       into_next = close & take;
  wire       late = running & ~into_next & from_start[17];
  wire [9:0] from_closed = (closed == 3'd1) ? from_end1[9:0] : ((closed == 3'd2) ? from_end2[9:0] :
                           ((closed == 3'd3) ? from_end3[9:0] : from_end4[9:0]));
  wire [9:0] phase = ~running ? 10'd0 : (into_next ? from_closed : from_start[9:0]);
  wire       photon = take & entry_event & ~entry_dead & ~late;
  wire       dead_report = take & entry_event & entry_dead & ~late;

  // WINDOW
  wire        window_last = counting & (window_left == 17'd0);
  wire        counting_next = finishing | (counting & ~window_last) | resume_pending;
  wire [16:0] window_length = 17'd1024 << hist_hw;
  wire        entry_counted = ~running ? resume_pending : (into_next ? counting_next : counting);

  // PHASE CORRECTION LIMIT
  wire signed [10:0] correction = phase_corr;
  wire signed [10:0] limit_high = {4'd0, width[9:3]};
  wire signed [10:0] limit_low = -limit_high;
  wire               above_limit = (correction > limit_high);
  wire               below_limit = (correction < limit_low);
  wire signed [10:0] correction_limited = above_limit ? limit_high : (below_limit ? limit_low : correction);

  // The clamp is only selected in the decision cycle, so the set-up cycle
  // forms the three candidate starts in parallel with the compares.
  // The slot end holds from the set-up to the change close, so it stands
  // in for the next start when no correction is applied.
  wire [23:0] change_whole = change_finish ? change_corrected : slot_end1;
  wire [23:0] change_limited = change_above ? change_high : (change_below ? change_low : change_whole);

  // CHANGE DECISION
  // A miss count at or above the limit drops lock, so a limit lowered below
  // the run already counted takes effect at the next miss.
  wire [1:0]  miss_count_last = (miss_limit == 2'd0) ? 2'd0 : miss_limit - 2'd1;
  wire        lock_after = lock ? ~((close_position == marker_position) & ~score_pass &
                                    (misses >= miss_count_last))
                                : ((est_valid | change_finish) & score_pass);
  wire [15:0] frame_following = frame_count + 16'd1;
  wire        apply_final = armed & (~lock_after | ((close_position == last_position) &
                                                    (frame_following == apply_frame)));

  // ERASURE AND HIT
  // A dead-time report erases the slots whose middle lies in its interval,
  // and the interval ends at the first close whose middle is past it, so
  // that no later slot matches it modulo 2^24.
  wire        settings_next = finishing | estimates_applied;
  wire [3:0]  hit_used = settings_next ? hit_next : hit_thr;
  // While an interval is open, the middles tested lie within 4,096 units
  // of it (a report is never late, and it lasts at most DEAD_TIME + W), so
  // 13-bit differences give the exact order.
  wire [12:0] slot_mid0 = slot_start[12:0] + {4'd0, width[9:1]};
  wire [12:0] slot_mid1 = slot_end1[12:0] + {4'd0, width[9:1]};
  wire [12:0] slot_mid2 = slot_end2[12:0] + {4'd0, width[9:1]};
  wire [12:0] slot_mid3 = slot_end3[12:0] + {4'd0, width[9:1]};
  wire [12:0] mid0_from_start = slot_mid0 - blind_start;
  wire [12:0] mid1_from_start = slot_mid1 - blind_start;
  wire [12:0] mid2_from_start = slot_mid2 - blind_start;
  wire [12:0] mid3_from_start = slot_mid3 - blind_start;
  wire [12:0] mid0_from_end = slot_mid0 - blind_end;
  wire [12:0] mid1_from_end = slot_mid1 - blind_end;
  wire [12:0] mid2_from_end = slot_mid2 - blind_end;
  wire [12:0] mid3_from_end = slot_mid3 - blind_end;
  wire [3:0]  erased = {4{blind_active}} &
                       {~mid3_from_start[12] & mid3_from_end[12], ~mid2_from_start[12] & mid2_from_end[12],
                        ~mid1_from_start[12] & mid1_from_end[12], ~mid0_from_start[12] & mid0_from_end[12]};
  wire [3:0]  mid_passed = {~mid3_from_end[12], ~mid2_from_end[12], ~mid1_from_end[12], ~mid0_from_end[12]};
  wire [3:0]  closed_mask = (closed == 3'd4) ? 4'b1111 : ((closed == 3'd3) ? 4'b0111 :
                            ((closed == 3'd2) ? 4'b0011 : {3'd0, close}));
  wire        blind_passed = |(mid_passed & closed_mask);
  wire        empty_hit = (hit_used == 4'd0);
  wire        hit_first = ~erased[0] & (count >= hit_used);

  // GRID
  wire [11:0] width_1 = {2'd0, width};
  wire [11:0] width_2 = {1'd0, width, 1'b0};
  wire [11:0] width_3 = width_1 + width_2;
  wire [11:0] width_4 = {width, 2'b0};
  wire [23:0] end_after1 = slot_end5 + {12'd0, width_1};
  wire [23:0] end_after2 = slot_end5 + {12'd0, width_2};
  wire [23:0] end_after3 = slot_end5 + {12'd0, width_3};
  wire [23:0] end_after4 = slot_end5 + {12'd0, width_4};

  // a new grid from the first event or from a change close
  wire [23:0] grid_start = start ? entry_time : change_start;
  wire [9:0]  grid_width = start ? width : change_width;
  wire [11:0] grid_width_1 = {2'd0, grid_width};
  wire [11:0] grid_width_2 = {1'd0, grid_width, 1'b0};
  wire [11:0] grid_width_3 = grid_width_1 + grid_width_2;
  wire [11:0] grid_width_4 = {grid_width, 2'b0};
  wire [11:0] grid_width_5 = grid_width_4 + grid_width_1;

  wire [1:0] bin_shift = (width > 10'd512) ? 2'd2 : ((width > 10'd256) ? 2'd1 : 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running           <= 1'b0;
      slot_start        <= 24'd0;
      slot_end1         <= 24'd0;
      slot_end2         <= 24'd0;
      slot_end3         <= 24'd0;
      slot_end4         <= 24'd0;
      slot_end5         <= 24'd0;
      count             <= 4'd0;
      blind_active      <= 1'b0;
      blind_start       <= 13'd0;
      blind_end         <= 13'd0;
      change_ready      <= 1'b0;
      change_decided    <= 1'b0;
      change_corrected  <= 24'd0;
      change_high       <= 24'd0;
      change_low        <= 24'd0;
      change_above      <= 1'b0;
      change_below      <= 1'b0;
      change_whole_value   <= 11'd0;
      change_limited_value <= 11'd0;
      change_start      <= 24'd0;
      change_order      <= 2'd0;
      change_width      <= 10'd0;
      change_mode       <= 1'b0;
      change_finish     <= 1'b0;
      change_correction <= 11'd0;
      counting          <= 1'b0;
      resume_pending    <= 1'b0;
      window_left       <= 17'd0;
      window_hw         <= 3'd0;
      scan_waiting      <= 1'b0;
      scan_begin        <= 24'd0;
      deadline_set      <= 1'b0;
      scan_deadline     <= 24'd0;
      hist_valid        <= 1'b0;
      hist_bin          <= 8'd0;
    end else if (intake_rst) begin
      running           <= 1'b0;
      count             <= 4'd0;
      blind_active      <= 1'b0;
      change_ready      <= 1'b0;
      change_decided    <= 1'b0;
      counting          <= 1'b0;
      resume_pending    <= 1'b0;
      scan_waiting      <= 1'b0;
      deadline_set      <= 1'b0;
      hist_valid        <= 1'b0;
    end else begin
      if (hist_resume)
        resume_pending <= 1'b1;

      // change set-up and decision
      if (prepare) begin
        change_ready  <= 1'b1;
        change_finish <= finish_time;
        change_corrected <= slot_end1 + {{13{correction[10]}}, correction};
        change_high   <= slot_end1 + {17'd0, width[9:3]};
        change_low    <= slot_end1 - {17'd0, width[9:3]};
        change_above  <= finish_time & above_limit;
        change_below  <= finish_time & below_limit;
        change_whole_value   <= correction;
        change_limited_value <= correction_limited;
      end else if (decide) begin
        change_decided    <= 1'b1;
        change_start      <= lock_after ? change_limited : change_whole;
        change_correction <= lock_after ? change_limited_value : change_whole_value;
        change_order      <= apply_final ? apply_order : order;
        change_width      <= apply_final ? apply_width : width;
        change_mode       <= apply_final;
      end else if (close_change) begin
        change_ready   <= 1'b0;
        change_decided <= 1'b0;
      end

      // slot boundaries
      if (start | close_change) begin
        running    <= 1'b1;
        slot_start <= grid_start;
        slot_end1  <= grid_start + {12'd0, grid_width_1};
        slot_end2  <= grid_start + {12'd0, grid_width_2};
        slot_end3  <= grid_start + {12'd0, grid_width_3};
        slot_end4  <= grid_start + {12'd0, grid_width_4};
        slot_end5  <= grid_start + {12'd0, grid_width_5};
      end else if (close_plain) begin
        case (closes)
          3'd1: begin
            slot_start <= slot_end1;
            slot_end1  <= slot_end2;
            slot_end2  <= slot_end3;
            slot_end3  <= slot_end4;
            slot_end4  <= slot_end5;
            slot_end5  <= end_after1;
          end
          3'd2: begin
            slot_start <= slot_end2;
            slot_end1  <= slot_end3;
            slot_end2  <= slot_end4;
            slot_end3  <= slot_end5;
            slot_end4  <= end_after1;
            slot_end5  <= end_after2;
          end
          3'd3: begin
            slot_start <= slot_end3;
            slot_end1  <= slot_end4;
            slot_end2  <= slot_end5;
            slot_end3  <= end_after1;
            slot_end4  <= end_after2;
            slot_end5  <= end_after3;
          end
          default: begin
            slot_start <= slot_end4;
            slot_end1  <= slot_end5;
            slot_end2  <= end_after1;
            slot_end3  <= end_after2;
            slot_end4  <= end_after3;
            slot_end5  <= end_after4;
          end
        endcase
      end

      // photon count
      if (start | close)
        count <= photon ? 4'd1 : 4'd0;
      else if (photon && count != 4'd15)
        count <= count + 4'd1;

      // dead-time report
      if (dead_report) begin
        blind_active <= 1'b1;
        blind_start  <= entry_time[12:0];
        blind_end    <= entry_time[12:0] + {3'd0, dead_time};
      end else if (blind_passed) begin
        blind_active <= 1'b0;
      end

      // histogram window
      if (start) begin
        counting <= resume_pending;
        if (resume_pending) begin
          resume_pending <= hist_resume;
          window_left    <= window_length - 17'd1;
          window_hw      <= hist_hw;
        end
      end else if (close) begin
        counting <= counting_next;
        if (finishing) begin
          window_left <= window_length - 17'd1;
          window_hw   <= hist_hw;
        end else if (counting & ~window_last) begin
          window_left <= window_left - {14'd0, closed};
        end else if (resume_pending) begin
          resume_pending <= hist_resume;
          window_left    <= window_length - 17'd1;
          window_hw      <= hist_hw;
        end
      end

      // scan wait
      if (close & window_last) begin
        scan_waiting <= 1'b1;
        scan_begin   <= entry_reference;
      end else if (finishing) begin
        scan_waiting <= 1'b0;
        deadline_set <= 1'b0;
      end else if (scan_waiting & ~deadline_set & scan_delay_valid) begin
        deadline_set  <= 1'b1;
        scan_deadline <= scan_begin + {10'd0, scan_delay};
      end

      hist_valid <= photon & entry_counted;
      case (bin_shift)
        2'd0:    hist_bin <= phase[7:0];
        2'd1:    hist_bin <= phase[8:1];
        default: hist_bin <= phase[9:2];
      endcase
    end
  end

  // MODE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order             <= 2'd3;
      width             <= 10'd80;
      mode_applied      <= 1'b0;
      estimates_applied <= 1'b0;
      phase_last        <= 11'd0;
    end else begin
      mode_applied      <= 1'b0;
      estimates_applied <= 1'b0;
      if (close_change & ~intake_rst) begin
        order             <= change_order;
        width             <= change_width;
        mode_applied      <= change_mode;
        estimates_applied <= change_finish;
        if (change_finish)
          phase_last <= change_correction;
      end
    end
  end

  // RECORD QUEUE WRITE
  // {change, est, erase metric, scale, window end, hit, erased, count,
  //  empty slots, their erasure, empty slot hit}
  wire [3:0]  scale_now = settings_next ? scale_next : scale;
  wire [3:0]  erase_now = settings_next ? erase_next : erase_metric;
  wire        est_now = est_valid | settings_next;
  wire [1:0]  empty_slots = closed[1:0] - 2'd1;
  wire [22:0] record_new = {close_change, est_now, erase_now, scale_now, window_last, hit_first, erased[0], count,
                            empty_slots, erased[3:1], empty_hit};
  wire        record_push = close & ~intake_rst;
  wire        record_pop = (record_fill != 4'd0) & (expand_left == 2'd0);
  wire        record_take = record_pop | (expand_left != 2'd0);

  always @(posedge clk) begin
    if (record_push)
      records[record_write] <= record_new;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write   <= 3'd0;
      record_read    <= 3'd0;
      record_fill    <= 4'd0;
      record_pending <= 6'd0;
    end else if (intake_rst) begin
      record_write   <= 3'd0;
      record_read    <= 3'd0;
      record_fill    <= 4'd0;
      record_pending <= 6'd0;
    end else begin
      record_write   <= record_write + {2'd0, record_push};
      record_read    <= record_read + {2'd0, record_pop};
      record_fill    <= record_fill + {3'd0, record_push} - {3'd0, record_pop};
      record_pending <= record_pending + {3'd0, closed} - {5'd0, record_take};
    end
  end

  // CLOSE RECORD
  wire [22:0] record_head = records[record_read];
  wire        record_change = record_head[22];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid      <= 1'b0;
      record_count      <= 4'd0;
      record_erased     <= 1'b0;
      record_hit        <= 1'b0;
      record_order      <= 2'd0;
      record_width      <= 10'd0;
      record_next_order <= 2'd0;
      record_next_width <= 10'd0;
      record_scale      <= 4'd0;
      record_erase      <= 4'd0;
      record_est        <= 1'b0;
      record_window_end <= 1'b0;
      queued_order      <= 2'd3;
      queued_width      <= 10'd80;
      expand_left       <= 2'd0;
      expand_erased     <= 3'd0;
      expand_hit        <= 1'b0;
    end else if (intake_rst) begin
      record_valid      <= 1'b0;
      record_window_end <= 1'b0;
      queued_order      <= order;
      queued_width      <= width;
      expand_left       <= 2'd0;
    end else begin
      record_valid <= record_take;
      if (expand_left != 2'd0) begin
        record_count      <= 4'd0;
        record_erased     <= expand_erased[0];
        record_hit        <= ~expand_erased[0] & expand_hit;
        record_window_end <= 1'b0;
        record_next_order <= queued_order;
        record_next_width <= queued_width;
        expand_left       <= expand_left - 2'd1;
        expand_erased     <= {1'b0, expand_erased[2:1]};
      end else if (record_pop) begin
        record_count      <= record_head[9:6];
        record_erased     <= record_head[10];
        record_hit        <= record_head[11];
        record_window_end <= record_head[12];
        record_scale      <= record_head[16:13];
        record_erase      <= record_head[20:17];
        record_est        <= record_head[21];
        record_order      <= queued_order;
        record_width      <= queued_width;
        record_next_order <= record_change ? change_order : queued_order;
        record_next_width <= record_change ? change_width : queued_width;
        expand_left       <= record_head[5:4];
        expand_erased     <= record_head[3:1];
        expand_hit        <= record_head[0];
        if (record_change) begin
          queued_order <= change_order;
          queued_width <= change_width;
        end
      end
    end
  end

  // FRAME POSITION
  wire [13:0] record_marker_last = marker_slots_last(record_order);
  wire [13:0] record_frame_last = frame_slots_last(record_order);
  wire        marker_missed = lock & (position == record_marker_last) & ~score_pass;
  wire        miss_drop = marker_missed & (misses >= miss_count_last);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits           <= {511{1'b0}};
      lock           <= 1'b0;
      position       <= 14'd0;
      frame_count    <= 16'd0;
      data_index     <= 14'd0;
      in_data        <= 1'b0;
      misses         <= 2'd0;
      lock_gained    <= 1'b0;
      lock_lost      <= 1'b0;
      frame_abort    <= 1'b0;
      slot_close     <= 1'b0;
      window_end     <= 1'b0;
      slot_valid     <= 1'b0;
      slot_count     <= 4'd0;
      slot_erased    <= 1'b0;
      slot_scale     <= 4'd0;
      slot_erase_metric <= 4'd0;
      slot_data      <= 1'b0;
      slot_index     <= 14'd0;
      frame_start    <= 1'b0;
      frame_end      <= 1'b0;
      frame_order    <= 2'd0;
      frame_width    <= 10'd0;
      frame_number   <= 16'd0;
      next_order     <= 2'd0;
      next_width     <= 10'd0;
    end else if (intake_rst) begin
      lock           <= 1'b0;
      position       <= 14'd0;
      frame_count    <= 16'd0;
      data_index     <= 14'd0;
      in_data        <= 1'b0;
      misses         <= 2'd0;
      lock_gained    <= 1'b0;
      lock_lost      <= lock;
      frame_abort    <= lock;
      slot_close     <= 1'b0;
      window_end     <= 1'b0;
      slot_valid     <= 1'b0;
      slot_data      <= 1'b0;
      frame_start    <= 1'b0;
      frame_end      <= 1'b0;
      frame_number   <= 16'd0;
    end else begin
      lock_gained    <= 1'b0;
      lock_lost      <= 1'b0;
      frame_abort    <= 1'b0;
      slot_close     <= record_valid;
      window_end     <= record_valid & record_window_end;
      slot_valid     <= record_valid;
      slot_data      <= 1'b0;
      frame_start    <= 1'b0;
      frame_end      <= 1'b0;

      if (record_valid) begin
        hits              <= {hits[509:0], record_hit};
        slot_count        <= record_count;
        slot_erased       <= record_erased;
        slot_scale        <= record_scale;
        slot_erase_metric <= record_erase;
        frame_order       <= record_order;
        frame_width       <= record_width;
        next_order        <= record_next_order;
        next_width        <= record_next_width;
      end

      if (force_search) begin
        lock        <= 1'b0;
        lock_lost   <= lock;
        frame_abort <= lock;
        in_data     <= 1'b0;
      end else if (record_valid) begin
        if (!lock) begin
          if (record_est & score_pass) begin
            lock         <= 1'b1;
            lock_gained  <= 1'b1;
            position     <= record_marker_last + 14'd1;
            frame_count  <= 16'd0;
            frame_number <= 16'd0;
            data_index   <= 14'd0;
            in_data      <= 1'b1;
            misses       <= 2'd0;
          end
        end else begin
          slot_data    <= in_data;
          slot_index   <= data_index;
          frame_start  <= in_data & (data_index == 14'd0);
          frame_end    <= (position == record_frame_last);
          frame_number <= frame_count;
          if (in_data)
            data_index <= data_index + 14'd1;
          if (position == record_marker_last) begin
            in_data <= 1'b1;
            if (score_pass)
              misses <= 2'd0;
            else if (!miss_drop)
              misses <= misses + 2'd1;
          end
          if (miss_drop) begin
            lock        <= 1'b0;
            lock_lost   <= 1'b1;
            frame_abort <= 1'b1;
            in_data     <= 1'b0;
          end
          if (position == record_frame_last) begin
            position    <= 14'd0;
            frame_count <= frame_following;
            data_index  <= 14'd0;
            in_data     <= 1'b0;
          end else begin
            position <= position + 14'd1;
          end
        end
      end
    end
  end

endmodule
