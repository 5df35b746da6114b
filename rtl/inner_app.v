// Inner accumulate-PPM APP decoder, LANES slots a cycle.
module inner_app #(
  parameter LANES = 16
) (
  input              clk,
  input              rst_n,
  input              clear,
  input              start,
  input              backward,
  input              zero_apriori,
  input      [1:0]   order,
  output reg         done,
  output reg         mr_en,
  output reg [8:0]   mr_addr,
  input      [127:0] mr_q,
  output reg         b1_a_en,
  output reg [8:0]   b1_a_addr,
  input      [31:0]  b1_a_q,
  output reg         b1_b_en,
  output reg [8:0]   b1_b_addr,
  input      [31:0]  b1_b_q,
  output reg         b0_a_en,
  output reg [8:0]   b0_a_addr,
  output reg [31:0]  b0_a_din,
  output reg [3:0]   b0_a_be,
  output reg         b0_b_en,
  output reg [8:0]   b0_b_addr,
  output reg [31:0]  b0_b_din,
  output reg [3:0]   b0_b_be,
  output reg [1:0]   c_men,
  output reg         c_wen,
  output reg         c_ren,
  output reg [8:0]   c_addr,
  output reg [31:0]  c_din,
  input      [31:0]  c_q
);

  localparam LG = (LANES == 16) ? 4 : 3;
  localparam MW = 14;                         // modular state metrics
  localparam HW = 11;                         // lane and quadrant values
  localparam GW = 12;                         // branch aggregates
  localparam QW = 12;                         // first-bit terms
  localparam VW = 12;                         // lane values with first-bit term
  localparam XW = 13;                         // extrinsic maxima
  localparam BW = 10;                         // backward metric difference
  localparam TW = 13;                         // chunk tag width
  localparam [MW-1:0] STATE1_START = 14'h3800; // -2048, state 1 unreachable before symbol 0

  // Tag fields
  localparam T_PAD0  = 5;
  localparam T_PAD1  = 6;
  localparam T_LAST  = 7;
  localparam T_FIRST = 8;
  localparam T_END   = 9;
  localparam T_VALID = 10;

  // VALUE HELPERS
  // A value travels with a valid bit in its top position; an invalid value
  // stands for minus infinity.
  function [HW:0] hmax;
    input [HW:0] a;
    input [HW:0] b;
    reg   [HW:0] d;
    begin
      d = {b[HW-1], b[HW-1:0]} - {a[HW-1], a[HW-1:0]};
      if (!a[HW])
        hmax = b;
      else if (!b[HW])
        hmax = a;
      else
        hmax = d[HW] ? a : b;
    end
  endfunction

  function [VW:0] vmax;
    input [VW:0] a;
    input [VW:0] b;
    reg   [VW:0] d;
    begin
      d = {b[VW-1], b[VW-1:0]} - {a[VW-1], a[VW-1:0]};
      if (!a[VW])
        vmax = b;
      else if (!b[VW])
        vmax = a;
      else
        vmax = d[VW] ? a : b;
    end
  endfunction

  function [XW:0] xmax;
    input [XW:0] a;
    input [XW:0] b;
    reg   [XW:0] d;
    begin
      d = {b[XW-1], b[XW-1:0]} - {a[XW-1], a[XW-1:0]};
      if (!a[XW])
        xmax = b;
      else if (!b[XW])
        xmax = a;
      else
        xmax = d[XW] ? a : b;
    end
  endfunction

  function [MW-1:0] smax;
    input [MW-1:0] a;
    input [MW-1:0] b;
    reg   [MW:0]   d;
    begin
      d    = {b[MW-1], b} - {a[MW-1], a};
      smax = d[MW] ? a : b;
    end
  endfunction

  function [7:0] sat8;
    input [MW-1:0] x;
    begin
      if (!x[MW-1] && (x[MW-2:7] != 6'd0))
        sat8 = 8'h7f;
      else if (x[MW-1] && (x[MW-2:7] != 6'h3f))
        sat8 = 8'h81;
      else if (x[MW-1] && (x[6:0] == 7'd0))
        sat8 = 8'h81;
      else
        sat8 = x[7:0];
    end
  endfunction

  // Lane k of the extrinsic class (bit, class, e)
  function integer set_lane;
    input integer bit_index;
    input integer cls;
    input integer e;
    input integer k;
    integer lane;
    integer found;
    integer c;
    begin
      set_lane = 0;
      found    = 0;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (bit_index < LG - 1)
          c = ((lane >> bit_index) ^ (lane >> (bit_index + 1))) & 1;
        else if (bit_index == LG - 1)
          c = (lane >> bit_index) & 1;
        else
          c = 0;
        if ((lane & 1) == e && c == cls) begin
          if (found == k)
            set_lane = lane;
          found = found + 1;
        end
      end
    end
  endfunction

  // PASS SETTINGS
  // Every setting that the chunk issue and the lanes need is decoded once
  // at the start of a pass, so no wide decode follows the order flops.
  function [9:0] last_symbol;
    input [1:0] code;
    begin
      case (code)
        2'd0:    last_symbol = 10'd1023;
        2'd1:    last_symbol = 10'd682;
        2'd2:    last_symbol = 10'd511;
        default: last_symbol = 10'd409;
      endcase
    end
  endfunction

  function [1:0] phase_shift;                 // log2 of cycles a symbol
    input [1:0] code;
    begin
      if (LANES == 16)
        phase_shift = (code == 2'd3) ? 2'd1 : 2'd0;
      else
        phase_shift = (code == 2'd3) ? 2'd2 : (code == 2'd2) ? 2'd1 : 2'd0;
    end
  endfunction

  function [1:0] group_shift;                 // log2 of chunks a metric read
    input [1:0] code;
    begin
      if (LANES == 16)
        group_shift = (code == 2'd0) ? 2'd3 : (code == 2'd1) ? 2'd2 : 2'd1;
      else
        group_shift = (code == 2'd0) ? 2'd3 : 2'd2;
    end
  endfunction

  function [11:0] last_position;              // first bit of the last symbol
    input [1:0] code;
    begin
      case (code)
        2'd0:    last_position = 12'd2046;
        2'd1:    last_position = 12'd2046;
        2'd2:    last_position = 12'd2044;
        default: last_position = 12'd2045;
      endcase
    end
  endfunction

  wire [1:0]  start_psh   = phase_shift(order);
  wire [1:0]  start_gsh   = group_shift(order);
  wire [1:0]  start_pmask = (2'd1 << start_psh) - 2'd1;
  wire [2:0]  start_size  = 3'd5 - {1'b0, start_gsh};

  reg         dir_bwd;
  reg         zero_la;
  reg  [1:0]  ord;
  reg  [2:0]  m;                              // bits a symbol
  reg         wide_order;
  reg  [9:0]  symbols_last;
  reg  [10:0] kmax;
  reg  [11:0] pos_end;
  reg  [1:0]  pmask;
  reg  [2:0]  gmask;
  reg         pad_one;                        // order 8 or 32
  reg         pad_two;                        // order 32
  reg  [LANES-1:0] lane_used;

  integer il;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_bwd      <= 1'b0;
      zero_la      <= 1'b0;
      ord          <= 2'd0;
      m            <= 3'd2;
      wide_order   <= 1'b0;
      symbols_last <= 10'd0;
      kmax         <= 11'd0;
      pos_end      <= 12'd0;
      pmask        <= 2'd0;
      gmask        <= 3'd0;
      pad_one      <= 1'b0;
      pad_two      <= 1'b0;
      lane_used    <= {LANES{1'b0}};
    end else if (start && !clear) begin
      dir_bwd      <= backward;
      zero_la      <= zero_apriori;
      ord          <= order;
      m            <= {1'b0, order} + 3'd2;
      wide_order   <= (LANES == 16) ? (order == 2'd3) : order[1];
      symbols_last <= last_symbol(order);
      kmax         <= ({1'b0, last_symbol(order)} << start_psh) | {9'd0, start_pmask};
      pos_end      <= last_position(order);
      pmask        <= start_pmask;
      gmask        <= (3'd1 << start_gsh) - 3'd1;
      pad_one      <= order[0];
      pad_two      <= (order == 2'd3);
      for (il = 0; il < LANES; il = il + 1)
        lane_used[il] <= (il < (1 << start_size));
    end
  end

  // GROUP SELECT
  // Group shift 1 or 2, else 3. Each lane that reads the select has its own
  // copy, since a single register across both macro halves set the slowest
  // path of the layout. Synthesis keeps registers named *_copy apart.
  wire [7:0] sel_one;                         // group shift 1, lanes 0 to 7
  wire [3:0] sel_two;                         // group shift 2, lanes 0 to 3

  genvar gc;
  generate
    for (gc = 0; gc < 8; gc = gc + 1) begin : g_sel_one
      reg one_copy;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          one_copy <= 1'b0;
        else if (start && !clear)
          one_copy <= (start_gsh == 2'd1);
      end
      assign sel_one[gc] = one_copy;
    end
    for (gc = 0; gc < 4; gc = gc + 1) begin : g_sel_two
      reg two_copy;
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          two_copy <= 1'b0;
        else if (start && !clear)
          two_copy <= (start_gsh == 2'd2);
      end
      assign sel_two[gc] = two_copy;
    end
  endgenerate

  // CHUNK ISSUE
  // A chunk is the LANES slots (or the whole symbol at low orders) taken in
  // one cycle. Chunks run up in a forward pass and down in a backward pass.
  reg         run;
  reg         first_issue;
  reg         loading;                        // first cycle of a backward pass
  reg  [10:0] k;
  wire [8:0]  k_read    = sel_one[0] ? k[9:1] : sel_two[0] ? k[10:2] : {1'b0, k[10:3]};
  wire [1:0]  phase     = k[1:0] & pmask;
  wire [2:0]  grp       = k[2:0] & gmask;
  wire        sym_first = dir_bwd ? (phase == pmask) : (phase == 2'd0);
  wire        sym_last  = dir_bwd ? (phase == 2'd0) : (phase == pmask);
  wire        need_read = first_issue | (dir_bwd ? (grp == gmask) : (grp == 3'd0));
  wire        end_chunk = dir_bwd ? (k == 11'd0) : (k == kmax);
  wire        issue     = run & ~loading;

  // Symbol n and the inner position of its first bit, n m, follow the chunks.
  reg  [9:0]  n;
  reg  [11:0] pos;

  // Padding bits are the last bit of the last symbol at order 8 and the last
  // two at order 32.
  wire        sym_end = (n == symbols_last);
  wire        pad0    = sym_end & pad_one;
  wire        pad1    = sym_end & pad_two;
  wire [8:0]  word0   = pos[10:2];
  wire [3:0]  span    = {2'b00, pos[1:0]} + {1'b0, m};
  wire [TW-1:0] tag = {pos[1:0], 1'b1, end_chunk, sym_first, sym_last,
                       pad1, pad0, grp, phase};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      first_issue <= 1'b0;
      loading     <= 1'b0;
      k           <= 11'd0;
      n           <= 10'd0;
      pos         <= 12'd0;
    end else if (clear) begin
      run         <= 1'b0;
      first_issue <= 1'b0;
      loading     <= 1'b0;
      k           <= 11'd0;
      n           <= 10'd0;
      pos         <= 12'd0;
    end else if (start) begin
      run         <= 1'b1;
      first_issue <= 1'b1;
      loading     <= backward;
      k           <= 11'd0;
      n           <= 10'd0;
      pos         <= 12'd0;
    end else if (run) begin
      if (loading) begin
        // the first cycle of a backward pass loads its start chunk
        loading <= 1'b0;
        k       <= kmax;
        n       <= symbols_last;
        pos     <= pos_end;
      end else begin
        first_issue <= 1'b0;
        if (end_chunk)
          run <= 1'b0;
        k <= dir_bwd ? k - 11'd1 : k + 11'd1;
        if (sym_last) begin
          n   <= dir_bwd ? n - 10'd1 : n + 10'd1;
          pos <= dir_bwd ? pos - {9'd0, m} : pos + {9'd0, m};
        end
      end
    end
  end

  // READ REQUESTS
  // Requests are registered here and once more in the macro port registers
  // of decoder_core, so read data is in the wrappers four cycles after the
  // issue cycle.
  wire la_read   = issue & sym_first & ~zero_la;
  wire la_second = la_read & (span > 4'd4) & (word0 != 9'd511);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mr_en     <= 1'b0;
      mr_addr   <= 9'd0;
      b1_a_en   <= 1'b0;
      b1_a_addr <= 9'd0;
      b1_b_en   <= 1'b0;
      b1_b_addr <= 9'd0;
    end else if (clear) begin
      mr_en     <= 1'b0;
      mr_addr   <= 9'd0;
      b1_a_en   <= 1'b0;
      b1_a_addr <= 9'd0;
      b1_b_en   <= 1'b0;
      b1_b_addr <= 9'd0;
    end else begin
      mr_en     <= issue & need_read;
      mr_addr   <= issue ? k_read : 9'd0;
      b1_a_en   <= la_read;
      b1_a_addr <= la_read ? word0 : 9'd0;
      b1_b_en   <= la_second;
      b1_b_addr <= la_second ? word0 + 9'd1 : 9'd0;
    end
  end

  reg [TW-1:0] tag_d1;
  reg [TW-1:0] tag_d2;
  reg [TW-1:0] tag_d3;
  reg [TW-1:0] tag_d4;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_d1 <= {TW{1'b0}};
      tag_d2 <= {TW{1'b0}};
      tag_d3 <= {TW{1'b0}};
      tag_d4 <= {TW{1'b0}};
    end else if (clear) begin
      tag_d1 <= {TW{1'b0}};
      tag_d2 <= {TW{1'b0}};
      tag_d3 <= {TW{1'b0}};
      tag_d4 <= {TW{1'b0}};
    end else begin
      tag_d1 <= issue ? tag : {TW{1'b0}};
      tag_d2 <= tag_d1;
      tag_d3 <= tag_d2;
      tag_d4 <= tag_d3;
    end
  end

  // STAGE 0: LANE METRICS, A PRIORI WINDOW, STORED FORWARD METRICS
  // Slot r of a read is in the second macro for r[3] set and in the upper
  // word half for r[4] set.
  wire [3:0] slot_metric [0:31];
  genvar gs;
  generate
    for (gs = 0; gs < 32; gs = gs + 1) begin : g_slot
      assign slot_metric[gs] = mr_q[64 * ((gs >> 3) & 1) + 32 * ((gs >> 4) & 1) + 4 * (gs & 7) +: 4];
    end
  endgenerate

  wire [7:0] window [0:7];
  genvar gw;
  generate
    for (gw = 0; gw < 4; gw = gw + 1) begin : g_window
      assign window[gw]     = b1_a_q[8 * gw +: 8];
      assign window[gw + 4] = b1_b_q[8 * gw +: 8];
    end
  endgenerate

  wire [2:0] q_grp    = tag_d4[4:2];
  wire       q_pad0   = tag_d4[T_PAD0];
  wire       q_pad1   = tag_d4[T_PAD1];
  wire [1:0] q_offset = tag_d4[12:11];     // first bit of the symbol in its word

  reg  [3:0]       s0_lam [0:LANES-1];
  reg  [LANES-1:0] s0_lane_ok;
  reg  [7:0]       s0_ltr [0:3];
  reg  [7:0]       s0_ltop;
  reg  [MW-1:0]    s0_d;
  reg  [TW-1:0]    s0_tag;

  genvar gl;
  generate
    for (gl = 0; gl < LANES; gl = gl + 1) begin : g_lane_in
      localparam [4:0] LANE = gl;
      localparam       CROSS0 = LANE[0] ^ LANE[1];
      localparam       CROSS1 = LANE[1] ^ LANE[2];
      reg [4:0] r;
      reg       ok;
      always @(*) begin
        if (gl >= 8 || sel_one[gl % 8])
          r = {q_grp[0], LANE[3:0]};
        else if (gl >= 4 || sel_two[gl % 4])
          r = {q_grp[1:0], LANE[2:0]};
        else
          r = {q_grp[2:0], LANE[1:0]};
        ok = lane_used[gl] && !(q_pad0 && CROSS0) && !(q_pad1 && CROSS1);
      end
      always @(posedge clk) begin
        s0_lam[gl] <= slot_metric[r];
      end
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          s0_lane_ok[gl] <= 1'b0;
        else
          s0_lane_ok[gl] <= ok;
      end
    end
  endgenerate

  genvar gb;
  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : g_ltr
      localparam [3:0] BIT = gb;
      wire [3:0] idx  = {2'b00, q_offset} + {1'b0, m} - 4'd1 - BIT;
      wire       used = ({1'b0, BIT} + 5'd2 <= {2'b00, m}) && !zero_la &&
                        !(gb == 0 && q_pad0) && !(gb == 1 && q_pad1);
      always @(posedge clk) begin
        s0_ltr[gb] <= used ? window[idx[2:0]] : 8'd0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    s0_ltop <= zero_la ? 8'd0 : window[{1'b0, q_offset}];
    s0_d    <= c_q[MW-1:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s0_tag <= {TW{1'b0}};
    else if (clear)
      s0_tag <= {TW{1'b0}};
    else
      s0_tag <= tag_d4;
  end

  // STAGE 1: LANE VALUES AND FIRST-BIT TERMS
  // A lane adds the a priori of every accumulator change inside its slot
  // number, including the changes against the phase bits of the cycle.
  wire [1:0] s0_phase     = s0_tag[1:0];
  wire       s0_top_phase = (LANES == 8 && ord == 2'd3) ? s0_phase[1] : s0_phase[0];

  reg  [HW:0]   s1_h [0:LANES-1];
  reg  [LANES-1:0] s1_top;
  reg  [QW-1:0] s1_q0;
  reg  [QW-1:0] s1_q1;
  reg  [7:0]    s1_ltr [0:3];
  reg  [7:0]    s1_ltop;
  reg  [MW-1:0] s1_d;
  reg  [TW-1:0] s1_tag;

  wire [HW-1:0] ltr_wide [0:3];
  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : g_ltr_wide
      assign ltr_wide[gb] = {{(HW-8){s0_ltr[gb][7]}}, s0_ltr[gb]};
    end
  endgenerate

  generate
    for (gl = 0; gl < LANES; gl = gl + 1) begin : g_lane_sum
      localparam [4:0] LANE = gl;
      wire [5:0]    slot_bits = {s0_phase, LANE[LG-1:0]};
      wire [3:0]    change    = slot_bits[3:0] ^ slot_bits[4:1];
      wire [HW-1:0] pair_0 = {7'd0, s0_lam[gl]} + (change[0] ? ltr_wide[0] : {HW{1'b0}});
      wire [HW-1:0] pair_1 = (change[1] ? ltr_wide[1] : {HW{1'b0}}) +
                             (change[2] ? ltr_wide[2] : {HW{1'b0}});
      wire [HW-1:0] sum    = pair_0 + pair_1 + (change[3] ? ltr_wide[3] : {HW{1'b0}});
      // first bit of the lane's slot, a lane bit up to LANES and a phase bit above
      reg top;
      always @(*) begin
        if (ord == 2'd0)
          top = LANE[1];
        else if (ord == 2'd1)
          top = LANE[2];
        else if (ord == 2'd2 && LANES == 16)
          top = LANE[3];
        else
          top = s0_top_phase;
      end
      always @(posedge clk) begin
        s1_h[gl]   <= {s0_lane_ok[gl], sum};
        s1_top[gl] <= top;
      end
    end
  endgenerate

  wire [MW-1:0] ltop_wide = {{(MW-8){s0_ltop[7]}}, s0_ltop};
  wire [MW-1:0] q0_full   = smax({MW{1'b0}}, s0_d + ltop_wide);
  wire [MW-1:0] q1_full   = smax(ltop_wide, s0_d);

  integer i1;
  always @(posedge clk) begin
    s1_q0   <= q0_full[QW-1:0];
    s1_q1   <= q1_full[QW-1:0];
    s1_ltop <= s0_ltop;
    s1_d    <= s0_d;
    for (i1 = 0; i1 < 4; i1 = i1 + 1)
      s1_ltr[i1] <= s0_ltr[i1];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_tag <= {TW{1'b0}};
    else if (clear)
      s1_tag <= {TW{1'b0}};
    else
      s1_tag <= s0_tag;
  end

  // STAGE 2: LANE VALUES WITH FIRST-BIT TERM, QUADRANT TREE LEVELS 1 AND 2
  reg  [VW:0]   s2_v [0:LANES-1];
  reg  [HW:0]   s2_h0 [0:3];                  // lanes 2t + e, order 4
  reg  [HW:0]   s2_h1 [0:3];                  // level 1 nodes, order 8
  reg  [HW:0]   s2_h2 [0:3];                  // level 2 nodes
  reg  [7:0]    s2_ltr [0:3];
  reg  [7:0]    s2_ltop;
  reg  [MW-1:0] s2_d;
  reg  [TW-1:0] s2_tag;

  generate
    for (gl = 0; gl < LANES; gl = gl + 1) begin : g_lane_v
      wire [QW-1:0] qsel = s1_top[gl] ? s1_q1 : s1_q0;
      always @(posedge clk) begin
        s2_v[gl] <= {s1_h[gl][HW], {{(VW-HW){s1_h[gl][HW-1]}}, s1_h[gl][HW-1:0]} + qsel};
      end
    end
  endgenerate

  wire [HW:0] lev1 [0:2*(LANES/4)-1];          // index 2 node + e
  genvar gn;
  generate
    for (gn = 0; gn < LANES / 4; gn = gn + 1) begin : g_lev1
      assign lev1[2*gn]   = hmax(s1_h[4*gn],     s1_h[4*gn + 2]);
      assign lev1[2*gn+1] = hmax(s1_h[4*gn + 1], s1_h[4*gn + 3]);
    end
  endgenerate

  integer i2;
  always @(posedge clk) begin
    for (i2 = 0; i2 < 4; i2 = i2 + 1) begin
      s2_h0[i2]  <= s1_h[i2];
      s2_h1[i2]  <= lev1[i2];
      s2_ltr[i2] <= s1_ltr[i2];
    end
    s2_ltop <= s1_ltop;
    s2_d    <= s1_d;
  end

  generate
    if (LANES == 16) begin : g_lev2_wide
      always @(posedge clk) begin
        s2_h2[0] <= hmax(lev1[0], lev1[2]);
        s2_h2[1] <= hmax(lev1[1], lev1[3]);
        s2_h2[2] <= hmax(lev1[4], lev1[6]);
        s2_h2[3] <= hmax(lev1[5], lev1[7]);
      end
    end else begin : g_lev2_narrow
      always @(posedge clk) begin
        s2_h2[0] <= hmax(lev1[0], lev1[2]);
        s2_h2[1] <= hmax(lev1[1], lev1[3]);
        s2_h2[2] <= {(HW+1){1'b0}};
        s2_h2[3] <= {(HW+1){1'b0}};
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s2_tag <= {TW{1'b0}};
    else if (clear)
      s2_tag <= {TW{1'b0}};
    else
      s2_tag <= s1_tag;
  end

  // STAGE 3: QUADRANT MAXIMA AND EXTRINSIC CLASS MAXIMA
  // Quadrant (t, e) holds slots with first bit t and last bit e. At orders
  // above LANES the cycle's phase gives t and the other half stays empty.
  wire [1:0] s2_phase     = s2_tag[1:0];
  wire       s2_top_phase = (LANES == 8 && ord == 2'd3) ? s2_phase[1] : s2_phase[0];

  reg  [HW:0]   s3_hq [0:3];                  // index 2t + e
  reg  [VW:0]   s3_vt [0:15];                 // index 4b + 2 class + e
  reg  [7:0]    s3_ltr [0:3];
  reg  [7:0]    s3_ltop;
  reg  [MW-1:0] s3_d;
  reg  [TW-1:0] s3_tag;

  wire [HW:0] full0 = (LANES == 16) ? hmax(s2_h2[0], s2_h2[2]) : s2_h2[0];
  wire [HW:0] full1 = (LANES == 16) ? hmax(s2_h2[1], s2_h2[3]) : s2_h2[1];

  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : g_quadrant
      localparam [1:0] Q = gb;
      always @(posedge clk) begin
        if (ord == 2'd0)
          s3_hq[gb] <= s2_h0[gb];
        else if (ord == 2'd1)
          s3_hq[gb] <= s2_h1[gb];
        else if (!wide_order)
          s3_hq[gb] <= s2_h2[gb];
        else if (Q[1] == s2_top_phase)
          s3_hq[gb] <= Q[0] ? full1 : full0;
        else
          s3_hq[gb] <= {(HW+1){1'b0}};
        s3_ltr[gb] <= s2_ltr[gb];
      end
    end
  endgenerate

  always @(posedge clk) begin
    s3_ltop <= s2_ltop;
    s3_d    <= s2_d;
  end

  genvar gv;
  generate
    for (gv = 0; gv < 16; gv = gv + 1) begin : g_vtree
      localparam integer VB   = gv >> 2;
      localparam integer VC   = (gv >> 1) & 1;
      localparam integer VE   = gv & 1;
      localparam integer NSET = (VB >= LG) ? (VC == 0 ? LANES / 2 : 0) : LANES / 4;
      wire [VW:0] value;
      if (NSET == 0) begin : g_empty
        assign value = {(VW+1){1'b0}};
      end else if (NSET == 2) begin : g_two
        assign value = vmax(s2_v[set_lane(VB, VC, VE, 0)], s2_v[set_lane(VB, VC, VE, 1)]);
      end else begin : g_four
        assign value = vmax(vmax(s2_v[set_lane(VB, VC, VE, 0)], s2_v[set_lane(VB, VC, VE, 1)]),
                            vmax(s2_v[set_lane(VB, VC, VE, 2)], s2_v[set_lane(VB, VC, VE, 3)]));
      end
      always @(posedge clk) begin
        s3_vt[gv] <= value;
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s3_tag <= {TW{1'b0}};
    else if (clear)
      s3_tag <= {TW{1'b0}};
    else
      s3_tag <= s2_tag;
  end

  // STAGE 4: ACCUMULATION OVER THE CYCLES OF A SYMBOL, BRANCH AGGREGATES
  wire [1:0] s3_phase = s3_tag[1:0];
  wire       s3_first = s3_tag[T_FIRST];

  reg  [HW:0]   s4_hacc [0:3];
  reg  [VW:0]   s4_vacc [0:15];               // index 4b + 2u + e
  reg  [GW-1:0] s4_t [0:3];                   // index 2 from + to, in recursion order
  reg  [7:0]    s4_ltr [0:3];
  reg  [MW-1:0] s4_d;
  reg  [TW-1:0] s4_tag;

  wire [HW:0] hacc_next [0:3];
  generate
    for (gb = 0; gb < 4; gb = gb + 1) begin : g_hacc
      assign hacc_next[gb] = s3_first ? s3_hq[gb] : hmax(s4_hacc[gb], s3_hq[gb]);
      always @(posedge clk) begin
        s4_hacc[gb] <= hacc_next[gb];
        s4_ltr[gb]  <= s3_ltr[gb];
      end
    end
  endgenerate

  always @(posedge clk) begin
    s4_d <= s3_d;
  end

  generate
    for (gv = 0; gv < 16; gv = gv + 1) begin : g_vacc
      localparam integer VB = gv >> 2;
      localparam integer VU = (gv >> 1) & 1;
      localparam integer VE = gv & 1;
      wire swap;
      if (VB == LG - 1) begin : g_swap_lane
        assign swap = s3_phase[0];
      end else if (VB >= LG) begin : g_swap_phase
        assign swap = s3_phase[VB - LG] ^ s3_phase[VB - LG + 1];
      end else begin : g_swap_none
        assign swap = 1'b0;
      end
      wire [VW:0] fresh = swap ? s3_vt[4*VB + 2*(1-VU) + VE] : s3_vt[4*VB + 2*VU + VE];
      always @(posedge clk) begin
        s4_vacc[gv] <= s3_first ? fresh : vmax(s4_vacc[gv], fresh);
      end
    end
  endgenerate

  // G(s, s') is the best quadrant into s' plus the first bit's a priori when
  // its accumulator output differs from s.
  wire [GW-1:0] ltop_g = {{(GW-8){s3_ltop[7]}}, s3_ltop};
  wire [GW-1:0] g_val [0:3];                  // index 2s + s'
  generate
    for (gb = 0; gb < 2; gb = gb + 1) begin : g_gagg
      wire [GW-1:0] h_stay = {hacc_next[gb][HW-1], hacc_next[gb][HW-1:0]};
      wire [GW-1:0] h_flip = {hacc_next[2+gb][HW-1], hacc_next[2+gb][HW-1:0]};
      wire [GW-1:0] move_0 = h_flip + ltop_g;
      wire [GW-1:0] move_1 = h_stay + ltop_g;
      wire [GW:0]   d0 = {move_0[GW-1], move_0} - {h_stay[GW-1], h_stay};
      wire [GW:0]   d1 = {h_flip[GW-1], h_flip} - {move_1[GW-1], move_1};
      assign g_val[gb]     = d0[GW] ? h_stay : move_0;
      assign g_val[2 + gb] = d1[GW] ? move_1 : h_flip;
    end
  endgenerate

  always @(posedge clk) begin
    s4_t[0] <= g_val[0];
    s4_t[3] <= g_val[3];
    s4_t[1] <= dir_bwd ? g_val[2] : g_val[1];
    s4_t[2] <= dir_bwd ? g_val[1] : g_val[2];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s4_tag <= {TW{1'b0}};
    else if (clear)
      s4_tag <= {TW{1'b0}};
    else
      s4_tag <= s3_tag;
  end

  // RECURSION
  // Forward: state(s') = max over s of state(s) + G(s, s').
  // Backward: state(s) = max over s' of G(s, s') + state(s'), G transposed above.
  // Only the difference state1 - state0 is kept, because the extrinsics and
  // the stored forward metrics use nothing else. The four survivor pairs
  // give four candidate differences, which are formed beside the two
  // comparisons instead of after them.
  wire          step = s4_tag[T_VALID] & s4_tag[T_LAST];
  reg  [MW-1:0] state_delta;                  // state1 - state0

  wire [MW-1:0] t00 = {{(MW-GW){s4_t[0][GW-1]}}, s4_t[0]};
  wire [MW-1:0] t01 = {{(MW-GW){s4_t[1][GW-1]}}, s4_t[1]};
  wire [MW-1:0] t10 = {{(MW-GW){s4_t[2][GW-1]}}, s4_t[2]};
  wire [MW-1:0] t11 = {{(MW-GW){s4_t[3][GW-1]}}, s4_t[3]};
  wire [MW-1:0] cmp0 = t00 - t10 - state_delta;       // path00 - path10
  wire [MW-1:0] cmp1 = t01 - t11 - state_delta;       // path01 - path11
  wire [MW-1:0] delta_stay  = t01 - t00;
  wire [MW-1:0] delta_up    = t11 - t00 + state_delta;
  wire [MW-1:0] delta_down  = t01 - t10 - state_delta;
  wire [MW-1:0] delta_cross = t11 - t10;
  wire [MW-1:0] next_delta  = cmp0[MW-1] ? (cmp1[MW-1] ? delta_cross : delta_down) :
                                           (cmp1[MW-1] ? delta_up : delta_stay);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state_delta <= {MW{1'b0}};
    else if (start)
      state_delta <= backward ? {MW{1'b0}} : STATE1_START;
    else if (step)
      state_delta <= next_delta;
  end

  // FORWARD METRIC STORE AND READ
  reg  [9:0] store_n;
  wire       store = step & ~dir_bwd;
  wire       fetch = issue & sym_first & dir_bwd;
  wire [9:0] c_word = store ? store_n : n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      store_n <= 10'd0;
    else if (start || clear)
      store_n <= 10'd0;
    else if (store)
      store_n <= store_n + 10'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_men  <= 2'b00;
      c_wen  <= 1'b0;
      c_ren  <= 1'b0;
      c_addr <= 9'd0;
      c_din  <= 32'd0;
    end else if (clear) begin
      c_men  <= 2'b00;
      c_wen  <= 1'b0;
      c_ren  <= 1'b0;
      c_addr <= 9'd0;
      c_din  <= 32'd0;
    end else begin
      c_men  <= (store | fetch) ? {c_word[9], ~c_word[9]} : 2'b00;
      c_wen  <= store;
      c_ren  <= fetch & ~store;
      c_addr <= (store | fetch) ? c_word[8:0] : 9'd0;
      c_din  <= store ? {18'd0, state_delta} : 32'd0;
    end
  end

  // EXTRINSIC STAGE 1: ADD THE BACKWARD METRIC OF THE NEXT SYMBOL
  wire [XW-1:0] br = {{(XW-BW){state_delta[BW-1]}}, state_delta[BW-1:0]};

  reg  [XW:0]   e1_lam [0:7];                 // index 2b + u
  reg  [XW-1:0] e1_x [0:1];
  reg  [7:0]    e1_ltr [0:3];
  reg  [MW-1:0] e1_d;
  reg           e1_valid;
  reg           e1_end;

  genvar ge;
  generate
    for (ge = 0; ge < 8; ge = ge + 1) begin : g_lam
      wire [VW:0] v0 = s4_vacc[2*ge];
      wire [VW:0] v1 = s4_vacc[2*ge + 1];
      wire [XW:0] w0 = {v0[VW], {{(XW-VW){v0[VW-1]}}, v0[VW-1:0]}};
      wire [XW:0] w1 = {v1[VW], {{(XW-VW){v1[VW-1]}}, v1[VW-1:0]} + br};
      always @(posedge clk) begin
        if (step)
          e1_lam[ge] <= xmax(w0, w1);
      end
    end
    for (ge = 0; ge < 2; ge = ge + 1) begin : g_x
      wire [XW-1:0] h0 = {{(XW-HW){s4_hacc[2*ge][HW-1]}}, s4_hacc[2*ge][HW-1:0]};
      wire [XW-1:0] h1 = {{(XW-HW){s4_hacc[2*ge+1][HW-1]}}, s4_hacc[2*ge+1][HW-1:0]} + br;
      wire [XW:0]   dx = {h1[XW-1], h1} - {h0[XW-1], h0};
      always @(posedge clk) begin
        if (step)
          e1_x[ge] <= dx[XW] ? h0 : h1;
      end
    end
  endgenerate

  integer ie;
  always @(posedge clk) begin
    if (step) begin
      for (ie = 0; ie < 4; ie = ie + 1)
        e1_ltr[ie] <= s4_ltr[ie];
      e1_d <= s4_d;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_end   <= 1'b0;
    end else if (clear) begin
      e1_valid <= 1'b0;
      e1_end   <= 1'b0;
    end else begin
      e1_valid <= step & dir_bwd;
      e1_end   <= step & dir_bwd & s4_tag[T_END];
    end
  end

  // EXTRINSIC STAGE 2: DIFFERENCES
  // The first bit uses the quadrant maxima and the stored forward metrics,
  // taken relative to state 0.
  reg  [MW-1:0] e2_diff [0:3];
  reg  [MW-1:0] e2_one;
  reg  [MW-1:0] e2_zero;
  reg           e2_valid;
  reg           e2_end;

  wire [MW-1:0] x0_wide = {{(MW-XW){e1_x[0][XW-1]}}, e1_x[0]};
  wire [MW-1:0] x1_wide = {{(MW-XW){e1_x[1][XW-1]}}, e1_x[1]};

  integer id;
  always @(posedge clk) begin
    for (id = 0; id < 4; id = id + 1)
      e2_diff[id] <= {{(MW-XW){e1_lam[2*id+1][XW-1]}}, e1_lam[2*id+1][XW-1:0]} -
                     {{(MW-XW){e1_lam[2*id][XW-1]}}, e1_lam[2*id][XW-1:0]} -
                     {{(MW-8){e1_ltr[id][7]}}, e1_ltr[id]};
    e2_one  <= smax(e1_d + x0_wide, x1_wide);
    e2_zero <= smax(x0_wide, e1_d + x1_wide);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_end   <= 1'b0;
    end else if (clear) begin
      e2_valid <= 1'b0;
      e2_end   <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e2_end   <= e1_end;
    end
  end

  // EXTRINSIC STAGE 3: SATURATION, IN TRANSMISSION ORDER
  reg  [7:0] e3_ext [0:4];                    // bit k of the symbol
  reg        e3_valid;
  reg        e3_end;

  always @(posedge clk) begin
    e3_ext[0] <= sat8(e2_one - e2_zero);
    e3_ext[1] <= sat8(e2_diff[ord]);
    e3_ext[2] <= (ord != 2'd0) ? sat8(e2_diff[ord - 2'd1]) : 8'd0;
    e3_ext[3] <= ord[1] ? sat8(e2_diff[ord - 2'd2]) : 8'd0;
    e3_ext[4] <= (ord == 2'd3) ? sat8(e2_diff[0]) : 8'd0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_end   <= 1'b0;
    end else if (clear) begin
      e3_valid <= 1'b0;
      e3_end   <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e3_end   <= e2_end;
    end
  end

  // EXTRINSIC WRITE
  // Symbols leave the pipeline in pass order, so their positions are
  // counted down here instead of travelling with the tags.
  reg  [11:0] out_pos;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_pos <= 12'd0;
    else if (run && loading)
      out_pos <= pos_end;
    else if (e3_valid)
      out_pos <= out_pos - {9'd0, m};
  end

  // Byte j of the two-word window holds bit j - offset of the symbol.
  wire [1:0]  out_offset = out_pos[1:0];
  wire [3:0]  out_span   = {2'b00, out_offset} + {1'b0, m};
  wire        out_top    = (out_pos[11:2] == 10'd511);
  reg  [63:0] win_din;
  reg  [7:0]  win_use;

  genvar gj;
  generate
    for (gj = 0; gj < 8; gj = gj + 1) begin : g_window_out
      localparam [3:0] BYTE = gj;
      wire [3:0] rel = BYTE - {2'b00, out_offset};
      always @(*) begin
        win_use[gj]        = e3_valid && (BYTE >= {2'b00, out_offset}) && (BYTE < out_span) &&
                             !(gj >= 4 && out_top);
        win_din[8*gj +: 8] = e3_ext[rel[2:0]];
      end
    end
  endgenerate

  wire write_a = |win_use[3:0];
  wire write_b = |win_use[7:4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_a_en   <= 1'b0;
      b0_a_addr <= 9'd0;
      b0_a_din  <= 32'd0;
      b0_a_be   <= 4'd0;
      b0_b_en   <= 1'b0;
      b0_b_addr <= 9'd0;
      b0_b_din  <= 32'd0;
      b0_b_be   <= 4'd0;
    end else if (clear) begin
      b0_a_en   <= 1'b0;
      b0_a_addr <= 9'd0;
      b0_a_din  <= 32'd0;
      b0_a_be   <= 4'd0;
      b0_b_en   <= 1'b0;
      b0_b_addr <= 9'd0;
      b0_b_din  <= 32'd0;
      b0_b_be   <= 4'd0;
    end else begin
      b0_a_en   <= write_a;
      b0_a_addr <= write_a ? out_pos[10:2] : 9'd0;
      b0_a_din  <= write_a ? win_din[31:0] : 32'd0;
      b0_a_be   <= win_use[3:0];
      b0_b_en   <= write_b;
      b0_b_addr <= write_b ? out_pos[10:2] + 9'd1 : 9'd0;
      b0_b_din  <= write_b ? win_din[63:32] : 32'd0;
      b0_b_be   <= win_use[7:4];
    end
  end

  // PASS END
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else if (clear)
      done <= 1'b0;
    else
      done <= dir_bwd ? (e3_valid & e3_end) : (step & s4_tag[T_END]);
  end

endmodule
