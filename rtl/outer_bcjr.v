// Max-log BCJR decoder of the outer 4-state (5, 7) code, one step a cycle.
module outer_bcjr (
  input             clk,
  input             rst_n,
  input             clear,
  input             start,
  input             backward,
  input             last,
  output reg        done,
  output            read_load,
  output            read_step,
  input      [10:0] read_even,
  input      [10:0] read_odd,
  output            write_load,
  output            write_step,
  input      [10:0] write_even,
  input      [10:0] write_odd,
  output reg        b0_a_en,
  output reg [8:0]  b0_a_addr,
  input      [31:0] b0_a_q,
  output reg        b0_b_en,
  output reg [8:0]  b0_b_addr,
  input      [31:0] b0_b_q,
  output reg        b1_a_en,
  output reg [8:0]  b1_a_addr,
  output reg [7:0]  b1_a_din,
  output reg [3:0]  b1_a_be,
  output reg        b1_b_en,
  output reg [8:0]  b1_b_addr,
  output reg [7:0]  b1_b_din,
  output reg [3:0]  b1_b_be,
  output reg [1:0]  c_men,
  output reg        c_wen,
  output reg        c_ren,
  output reg [8:0]  c_addr,
  output reg [31:0] c_din,
  input      [31:0] c_q,
  output reg        dec_valid,
  output reg        dec_bit
);

  localparam MW = 14;
  localparam TW = 16;                         // tag width
  localparam [MW-1:0] UNREACHED = 14'h3000;   // -4096 for states off the terminated path
  localparam [9:0]    SPREAD_MAX = 10'd1016;  // largest finite distance from the best state
  localparam [9:0]    MAG_UNREACHED = 10'd1023;

  localparam T_VALID = 15;
  localparam T_END   = 14;

  // TRELLIS
  // State s = 2 s1 + s2 with s1 = u(t-1), s2 = u(t-2). Branch (s, u) gives
  // c0 = u ^ s2, c1 = u ^ s1 ^ s2 and goes to 2u + s1. Branch metrics are
  // indexed by {c1, c0}.
  function [1:0] branch_code;
    input [1:0] s;
    input       u;
    begin
      branch_code = {u ^ s[1] ^ s[0], u ^ s[0]};
    end
  endfunction

  function [1:0] branch_next;
    input [1:0] s;
    input       u;
    begin
      branch_next = {u, s[1]};
    end
  endfunction

  function [7:0] sat8;
    input [MW-1:0] x;
    begin
      if (!x[MW-1] && (x[MW-2:7] != 0))
        sat8 = 8'h7f;
      else if (x[MW-1] && (x[MW-2:7] != {(MW-8){1'b1}}))
        sat8 = 8'h81;
      else if (x[MW-1] && (x[6:0] == 7'd0))
        sat8 = 8'h81;
      else
        sat8 = x[7:0];
    end
  endfunction

  // PASS SETTINGS
  reg mode_bwd;
  reg mode_last;
  wire mem_read  = mode_bwd ^ mode_last;     // backward with extrinsics, or forward with decisions
  wire mem_write = ~mem_read;

  // STEP ISSUE
  reg        run;
  reg  [9:0] t;
  wire       end_step = mode_bwd ? (t == 10'd0) : (t == 10'd1023);
  wire       issue = run;

  assign read_load  = start;
  assign read_step  = issue;
  assign write_load = start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run       <= 1'b0;
      t         <= 10'd0;
      mode_bwd  <= 1'b0;
      mode_last <= 1'b0;
    end else if (clear) begin
      run       <= 1'b0;
      t         <= 10'd0;
    end else if (start) begin
      run       <= 1'b1;
      mode_bwd  <= backward;
      mode_last <= last;
      t         <= backward ? 10'd1023 : 10'd0;
    end else if (run) begin
      t <= mode_bwd ? t - 10'd1 : t + 10'd1;
      if (end_step)
        run <= 1'b0;
    end
  end

  wire [TW-1:0] tag = {1'b1, end_step, t, read_odd[1:0], read_even[1:0]};
  reg  [TW-1:0] tag_d1;
  reg  [TW-1:0] tag_d2;
  reg  [TW-1:0] tag_d3;
  reg  [TW-1:0] tag_d4;

  // Requests are registered here and once more in the macro port registers
  // of decoder_core, so read data is in the wrappers four cycles after the
  // issue cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_a_en   <= 1'b0;
      b0_a_addr <= 9'd0;
      b0_b_en   <= 1'b0;
      b0_b_addr <= 9'd0;
    end else if (clear) begin
      b0_a_en   <= 1'b0;
      b0_a_addr <= 9'd0;
      b0_b_en   <= 1'b0;
      b0_b_addr <= 9'd0;
    end else begin
      b0_a_en   <= issue;
      b0_a_addr <= issue ? read_even[10:2] : 9'd0;
      b0_b_en   <= issue;
      b0_b_addr <= issue ? read_odd[10:2] : 9'd0;
    end
  end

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

  // STAGE 0: A PRIORI BYTES AND STORED METRIC WORD
  reg  [7:0]    s0_lc0;
  reg  [7:0]    s0_lc1;
  reg  [31:0]   s0_word;
  reg  [TW-1:0] s0_tag;

  always @(posedge clk) begin
    s0_lc0  <= b0_a_q[8 * tag_d4[1:0] +: 8];
    s0_lc1  <= b0_b_q[8 * tag_d4[3:2] +: 8];
    s0_word <= c_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s0_tag <= {TW{1'b0}};
    else if (clear)
      s0_tag <= {TW{1'b0}};
    else
      s0_tag <= tag_d4;
  end

  // STAGE 1: BRANCH METRICS AND UNPACKED METRICS
  reg  [MW-1:0] s1_g [0:3];                   // index {c1, c0}
  reg  [MW-1:0] s1_mem [0:3];
  reg  [7:0]    s1_lc0;
  reg  [7:0]    s1_lc1;
  reg  [TW-1:0] s1_tag;

  wire [1:0]  best_state = s0_word[31:30];
  wire [9:0]  slot_mag [0:2];
  assign slot_mag[0] = s0_word[29:20];
  assign slot_mag[1] = s0_word[19:10];
  assign slot_mag[2] = s0_word[9:0];

  wire [MW-1:0] lc0_wide = {{(MW-8){s0_lc0[7]}}, s0_lc0};
  wire [MW-1:0] lc1_wide = {{(MW-8){s0_lc1[7]}}, s0_lc1};

  genvar gs;
  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : g_unpack
      localparam [1:0] S = gs;
      wire [1:0] slot;
      if (gs == 0) begin : g_first
        assign slot = 2'd0;
      end else begin : g_later
        assign slot = (best_state < S) ? S - 2'd1 : S;
      end
      wire [9:0] mag = slot_mag[slot];
      always @(posedge clk) begin
        if (S == best_state)
          s1_mem[gs] <= {MW{1'b0}};
        else if (mag == MAG_UNREACHED)
          s1_mem[gs] <= UNREACHED;
        else
          s1_mem[gs] <= {MW{1'b0}} - {4'd0, mag};
      end
    end
  endgenerate

  always @(posedge clk) begin
    s1_g[0] <= {MW{1'b0}};
    s1_g[1] <= lc0_wide;
    s1_g[2] <= lc1_wide;
    s1_g[3] <= lc0_wide + lc1_wide;
    s1_lc0  <= s0_lc0;
    s1_lc1  <= s0_lc1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_tag <= {TW{1'b0}};
    else if (clear)
      s1_tag <= {TW{1'b0}};
    else
      s1_tag <= s0_tag;
  end

  // RECURSION
  wire          step = s1_tag[T_VALID];
  reg  [MW-1:0] metric [0:3];
  wire [MW-1:0] metric_next [0:3];

  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : g_acs
      // forward: state gs = 2u + s1 is reached from 2 s1 and 2 s1 + 1 with input u
      localparam [1:0] ST = gs;
      localparam       FU = ST[1];
      localparam [1:0] FA = {ST[0], 1'b0};
      localparam [1:0] FB = {ST[0], 1'b1};
      // backward: state gs leaves with u = 0 or 1
      wire [MW-1:0] fwd_a = metric[FA] + s1_g[branch_code(FA, FU)];
      wire [MW-1:0] fwd_b = metric[FB] + s1_g[branch_code(FB, FU)];
      wire [MW-1:0] bwd_a = metric[branch_next(ST, 1'b0)] + s1_g[branch_code(ST, 1'b0)];
      wire [MW-1:0] bwd_b = metric[branch_next(ST, 1'b1)] + s1_g[branch_code(ST, 1'b1)];
      wire [MW-1:0] path_a = mode_bwd ? bwd_a : fwd_a;
      wire [MW-1:0] path_b = mode_bwd ? bwd_b : fwd_b;
      wire [MW-1:0] diff = path_a - path_b;
      assign metric_next[gs] = diff[MW-1] ? path_b : path_a;
    end
  endgenerate

  integer ir;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (ir = 0; ir < 4; ir = ir + 1)
        metric[ir] <= {MW{1'b0}};
    end else if (start) begin
      metric[0] <= {MW{1'b0}};
      for (ir = 1; ir < 4; ir = ir + 1)
        metric[ir] <= UNREACHED;
    end else if (step) begin
      for (ir = 0; ir < 4; ir = ir + 1)
        metric[ir] <= metric_next[ir];
    end
  end

  // METRIC STORE
  // Four metrics go into one word as the index of the best state and the
  // distances of the other three from it. Finite distances never exceed
  // 1016, so 1023 marks a state that the terminated trellis cannot reach.
  reg           k1_valid;
  reg           k1_end;
  reg  [9:0]    k1_t;
  reg  [MW-1:0] k1_rel [1:3];
  reg           k2_valid;
  reg           k2_end;
  reg  [9:0]    k2_t;
  reg  [MW-1:0] k2_rel [1:3];
  reg  [1:0]    k2_best;
  reg  [MW-1:0] k2_top;

  wire          store = step & mem_write;

  always @(posedge clk) begin
    k1_t      <= s1_tag[13:4];
    k1_rel[1] <= metric[1] - metric[0];
    k1_rel[2] <= metric[2] - metric[0];
    k1_rel[3] <= metric[3] - metric[0];
  end

  wire [MW:0]   cmp_01 = {k1_rel[1][MW-1], k1_rel[1]} - 15'd0;
  wire [MW:0]   cmp_23 = {k1_rel[3][MW-1], k1_rel[3]} - {k1_rel[2][MW-1], k1_rel[2]};
  wire          win_01 = ~cmp_01[MW] & (k1_rel[1] != {MW{1'b0}});
  wire          win_23 = ~cmp_23[MW] & (cmp_23 != {(MW+1){1'b0}});
  wire [1:0]    best_a = win_01 ? 2'd1 : 2'd0;
  wire [MW-1:0] top_a  = win_01 ? k1_rel[1] : {MW{1'b0}};
  wire [1:0]    best_b = win_23 ? 2'd3 : 2'd2;
  wire [MW-1:0] top_b  = win_23 ? k1_rel[3] : k1_rel[2];
  wire [MW:0]   cmp_ab = {top_b[MW-1], top_b} - {top_a[MW-1], top_a};
  wire          win_b  = ~cmp_ab[MW] & (cmp_ab != {(MW+1){1'b0}});

  always @(posedge clk) begin
    k2_t      <= k1_t;
    k2_rel[1] <= k1_rel[1];
    k2_rel[2] <= k1_rel[2];
    k2_rel[3] <= k1_rel[3];
    k2_best   <= win_b ? best_b : best_a;
    k2_top    <= win_b ? top_b : top_a;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
      k1_end   <= 1'b0;
      k2_valid <= 1'b0;
      k2_end   <= 1'b0;
    end else if (clear) begin
      k1_valid <= 1'b0;
      k1_end   <= 1'b0;
      k2_valid <= 1'b0;
      k2_end   <= 1'b0;
    end else begin
      k1_valid <= store;
      k1_end   <= store & s1_tag[T_END];
      k2_valid <= k1_valid;
      k2_end   <= k1_end;
    end
  end

  wire [9:0] mag [0:3];
  generate
    for (gs = 0; gs < 4; gs = gs + 1) begin : g_mag
      wire [MW-1:0] rel = (gs == 0) ? {MW{1'b0}} : k2_rel[(gs == 0) ? 1 : gs];
      wire [MW-1:0] distance = k2_top - rel;
      assign mag[gs] = (distance > {4'd0, SPREAD_MAX}) ? MAG_UNREACHED : distance[9:0];
    end
  endgenerate

  wire [9:0] pack_0 = (k2_best == 2'd0) ? mag[1] : mag[0];
  wire [9:0] pack_1 = (k2_best <= 2'd1) ? mag[2] : mag[1];
  wire [9:0] pack_2 = (k2_best <= 2'd2) ? mag[3] : mag[2];

  // COMBINATION, STAGE 1: BRANCH TOTALS
  reg  [MW-1:0] e1_total [0:7];               // index 2s + u
  reg  [7:0]    e1_lc0;
  reg  [7:0]    e1_lc1;
  reg           e1_valid;
  reg           e1_end;

  generate
    for (gs = 0; gs < 8; gs = gs + 1) begin : g_total
      localparam [2:0] BR = gs;
      localparam [1:0] S  = BR[2:1];
      localparam       U  = BR[0];
      wire [MW-1:0] head = mode_bwd ? s1_mem[S] : metric[S];
      wire [MW-1:0] tail = mode_bwd ? metric[branch_next(S, U)] : s1_mem[branch_next(S, U)];
      always @(posedge clk) begin
        e1_total[gs] <= head + s1_g[branch_code(S, U)] + tail;
      end
    end
  endgenerate

  always @(posedge clk) begin
    e1_lc0 <= s1_lc0;
    e1_lc1 <= s1_lc1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_end   <= 1'b0;
    end else if (clear) begin
      e1_valid <= 1'b0;
      e1_end   <= 1'b0;
    end else begin
      e1_valid <= step & mem_read;
      e1_end   <= step & mem_read & s1_tag[T_END];
    end
  end

  // COMBINATION, STAGE 2: MAXIMA BY CODE BIT AND INPUT BIT
  // Index 2 * kind + value, kind 0 for c0, 1 for c1, 2 for u.
  reg  [MW-1:0] e2_best [0:5];
  reg  [7:0]    e2_lc0;
  reg  [7:0]    e2_lc1;
  reg           e2_valid;
  reg           e2_end;

  function integer member;                    // k-th branch with this bit value
    input integer kind;
    input integer value;
    input integer k;
    integer branch;
    integer found;
    reg [2:0] b;
    reg [1:0] code;
    reg       bit_value;
    begin
      member = 0;
      found  = 0;
      for (branch = 0; branch < 8; branch = branch + 1) begin
        b         = branch[2:0];
        code      = branch_code(b[2:1], b[0]);
        bit_value = (kind == 0) ? code[0] : (kind == 1) ? code[1] : b[0];
        if (bit_value == value[0]) begin
          if (found == k)
            member = branch;
          found = found + 1;
        end
      end
    end
  endfunction

  generate
    for (gs = 0; gs < 6; gs = gs + 1) begin : g_best
      localparam integer KIND  = gs >> 1;
      localparam integer VALUE = gs & 1;
      // The final comparison of the two pair winners is taken from the four
      // cross differences, formed beside the pair comparisons.
      wire [MW-1:0] x0  = e1_total[member(KIND, VALUE, 0)];
      wire [MW-1:0] x1  = e1_total[member(KIND, VALUE, 1)];
      wire [MW-1:0] x2  = e1_total[member(KIND, VALUE, 2)];
      wire [MW-1:0] x3  = e1_total[member(KIND, VALUE, 3)];
      wire [MW-1:0] d01 = x0 - x1;
      wire [MW-1:0] d23 = x2 - x3;
      wire [MW-1:0] d02 = x0 - x2;
      wire [MW-1:0] d03 = x0 - x3;
      wire [MW-1:0] d12 = x1 - x2;
      wire [MW-1:0] d13 = x1 - x3;
      wire          pick_1 = d01[MW-1];
      wire          pick_3 = d23[MW-1];
      wire          pair_low = pick_1 ? (pick_3 ? d13[MW-1] : d12[MW-1]) :
                                        (pick_3 ? d03[MW-1] : d02[MW-1]);
      wire [MW-1:0] pair_0 = pick_1 ? x1 : x0;
      wire [MW-1:0] pair_1 = pick_3 ? x3 : x2;
      always @(posedge clk) begin
        e2_best[gs] <= pair_low ? pair_1 : pair_0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    e2_lc0 <= e1_lc0;
    e2_lc1 <= e1_lc1;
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

  // COMBINATION, STAGE 3: EXTRINSICS AND DECISION
  reg  [MW-1:0] e3_ext0;
  reg  [MW-1:0] e3_ext1;
  reg           e3_decision;
  reg           e3_valid;
  reg           e3_end;

  wire [MW-1:0] u_margin = e2_best[5] - e2_best[4];

  always @(posedge clk) begin
    e3_ext0     <= e2_best[1] - e2_best[0] - {{(MW-8){e2_lc0[7]}}, e2_lc0};
    e3_ext1     <= e2_best[3] - e2_best[2] - {{(MW-8){e2_lc1[7]}}, e2_lc1};
    e3_decision <= ~u_margin[MW-1] & (u_margin != {MW{1'b0}});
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

  // OUTPUTS
  wire [7:0] ext0 = sat8(e3_ext0);
  wire [7:0] ext1 = sat8(e3_ext1);
  wire       ext_write = e3_valid & mode_bwd;

  assign write_step = ext_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_a_en   <= 1'b0;
      b1_a_addr <= 9'd0;
      b1_a_din  <= 8'd0;
      b1_a_be   <= 4'd0;
      b1_b_en   <= 1'b0;
      b1_b_addr <= 9'd0;
      b1_b_din  <= 8'd0;
      b1_b_be   <= 4'd0;
    end else if (clear) begin
      b1_a_en   <= 1'b0;
      b1_a_addr <= 9'd0;
      b1_a_din  <= 8'd0;
      b1_a_be   <= 4'd0;
      b1_b_en   <= 1'b0;
      b1_b_addr <= 9'd0;
      b1_b_din  <= 8'd0;
      b1_b_be   <= 4'd0;
    end else begin
      b1_a_en   <= ext_write;
      b1_a_addr <= ext_write ? write_even[10:2] : 9'd0;
      b1_a_din  <= ext_write ? ext0 : 8'd0;
      b1_a_be   <= ext_write ? (4'd1 << write_even[1:0]) : 4'd0;
      b1_b_en   <= ext_write;
      b1_b_addr <= ext_write ? write_odd[10:2] : 9'd0;
      b1_b_din  <= ext_write ? ext1 : 8'd0;
      b1_b_be   <= ext_write ? (4'd1 << write_odd[1:0]) : 4'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_bit   <= 1'b0;
    end else if (clear) begin
      dec_valid <= 1'b0;
      dec_bit   <= 1'b0;
    end else begin
      dec_valid <= e3_valid & ~mode_bwd;
      dec_bit   <= e3_valid & ~mode_bwd & e3_decision;
    end
  end

  wire       fetch  = issue & mem_read;
  wire [9:0] c_word = k2_valid ? k2_t : t;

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
      c_men  <= (k2_valid | fetch) ? {c_word[9], ~c_word[9]} : 2'b00;
      c_wen  <= k2_valid;
      c_ren  <= fetch & ~k2_valid;
      c_addr <= (k2_valid | fetch) ? c_word[8:0] : 9'd0;
      c_din  <= k2_valid ? {k2_best, pack_0, pack_1, pack_2} : 32'd0;
    end
  end

  // PASS END
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else if (clear)
      done <= 1'b0;
    else
      done <= mem_write ? k2_end : e3_end;
  end

endmodule
