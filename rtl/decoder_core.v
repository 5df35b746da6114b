// Iterative decoder: control, inner and outer decoders, interleavers and macro port registers.
module decoder_core #(
  parameter LANES = 16
) (
  input              clk,
  input              rst_n,
  input              decoder_rst,
  input              test_en,

  // hand-over
  input              ho_valid,
  input              ho_buf,
  input      [1:0]   ho_order,
  input      [1:0]   ho_next_order,
  input      [9:0]   ho_next_width,
  input      [3:0]   iter_max,
  output     [1:0]   owner_clear,
  output             dec_busy,
  output     [3:0]   iterations,

  // output FIFO
  input              out_room,
  output             push_valid,
  output     [31:0]  push_data,
  output             push_first,
  output             push_last,

  // metric buffer read port
  output reg         mr_en,
  output             mr_buf,
  output reg [8:0]   mr_addr,
  input      [127:0] mr_q,

  // B0, inner to outer extrinsics
  output reg         b0_a_men,
  output reg         b0_a_wen,
  output reg         b0_a_ren,
  output reg [8:0]   b0_a_addr,
  output reg [31:0]  b0_a_din,
  output     [31:0]  b0_a_bm,
  input      [31:0]  b0_a_q,
  output reg         b0_b_men,
  output reg         b0_b_wen,
  output reg         b0_b_ren,
  output reg [8:0]   b0_b_addr,
  output reg [31:0]  b0_b_din,
  output     [31:0]  b0_b_bm,
  input      [31:0]  b0_b_q,

  // B1, outer to inner extrinsics
  output reg         b1_a_men,
  output reg         b1_a_wen,
  output reg         b1_a_ren,
  output reg [8:0]   b1_a_addr,
  output     [31:0]  b1_a_din,
  output     [31:0]  b1_a_bm,
  input      [31:0]  b1_a_q,
  output reg         b1_b_men,
  output reg         b1_b_wen,
  output reg         b1_b_ren,
  output reg [8:0]   b1_b_addr,
  output     [31:0]  b1_b_din,
  output     [31:0]  b1_b_bm,
  input      [31:0]  b1_b_q,

  // C0 and C1, forward metrics, words 0 to 511 and 512 to 1023
  output reg         c0_men,
  output reg         c0_wen,
  output reg         c0_ren,
  output reg [8:0]   c0_addr,
  output reg [31:0]  c0_din,
  output     [31:0]  c0_bm,
  input      [31:0]  c0_q,
  output reg         c1_men,
  output reg         c1_wen,
  output reg         c1_ren,
  output reg [8:0]   c1_addr,
  output reg [31:0]  c1_din,
  output     [31:0]  c1_bm,
  input      [31:0]  c1_q
);

  // CONTROL
  wire       inner_start;
  wire       inner_backward;
  wire       inner_zero;
  wire       inner_done;
  wire       outer_start;
  wire       outer_backward;
  wire       outer_last;
  wire       outer_done;
  wire       dec_valid;
  wire       dec_bit;
  wire [1:0] order;
  wire       inner_clock_en;
  wire       outer_clock_en;

  decoder_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .decoder_rst    (decoder_rst),
    .ho_valid       (ho_valid),
    .ho_buf         (ho_buf),
    .ho_order       (ho_order),
    .ho_next_order  (ho_next_order),
    .ho_next_width  (ho_next_width),
    .iter_max       (iter_max),
    .out_room       (out_room),
    .inner_done     (inner_done),
    .outer_done     (outer_done),
    .dec_valid      (dec_valid),
    .dec_bit        (dec_bit),
    .owner_clear    (owner_clear),
    .dec_busy       (dec_busy),
    .iterations     (iterations),
    .push_valid     (push_valid),
    .push_data      (push_data),
    .push_first     (push_first),
    .push_last      (push_last),
    .mr_buf         (mr_buf),
    .order          (order),
    .inner_start    (inner_start),
    .inner_backward (inner_backward),
    .inner_zero     (inner_zero),
    .outer_start    (outer_start),
    .outer_backward (outer_backward),
    .outer_last     (outer_last),
    .inner_clock_en (inner_clock_en),
    .outer_clock_en (outer_clock_en)
  );

  // CLOCK GATES
  // Each decoder runs only during its passes. A decoder reset opens both
  // gates so that the synchronous clear reaches every flop.
  wire inner_clk;
  wire outer_clk;

  clock_gate u_inner_gate (
    .clk     (clk),
    .enable  (inner_clock_en | decoder_rst),
    .test_en (test_en),
    .gclk    (inner_clk)
  );

  clock_gate u_outer_gate (
    .clk     (clk),
    .enable  (outer_clock_en | decoder_rst),
    .test_en (test_en),
    .gclk    (outer_clk)
  );

  // INNER DECODER
  wire         in_mr_en;
  wire [8:0]   in_mr_addr;
  wire         in_b1_a_en;
  wire [8:0]   in_b1_a_addr;
  wire         in_b1_b_en;
  wire [8:0]   in_b1_b_addr;
  wire         in_b0_a_en;
  wire [8:0]   in_b0_a_addr;
  wire [31:0]  in_b0_a_din;
  wire [3:0]   in_b0_a_be;
  wire         in_b0_b_en;
  wire [8:0]   in_b0_b_addr;
  wire [31:0]  in_b0_b_din;
  wire [3:0]   in_b0_b_be;
  wire [1:0]   in_c_men;
  wire         in_c_wen;
  wire         in_c_ren;
  wire [8:0]   in_c_addr;
  wire [31:0]  in_c_din;
  wire [31:0]  c_q;

  inner_app #(
    .LANES (LANES)
  ) u_inner (
    .clk          (inner_clk),
    .rst_n        (rst_n),
    .clear        (decoder_rst),
    .start        (inner_start),
    .backward     (inner_backward),
    .zero_apriori (inner_zero),
    .order        (order),
    .done         (inner_done),
    .mr_en        (in_mr_en),
    .mr_addr      (in_mr_addr),
    .mr_q         (mr_q),
    .b1_a_en      (in_b1_a_en),
    .b1_a_addr    (in_b1_a_addr),
    .b1_a_q       (b1_a_q),
    .b1_b_en      (in_b1_b_en),
    .b1_b_addr    (in_b1_b_addr),
    .b1_b_q       (b1_b_q),
    .b0_a_en      (in_b0_a_en),
    .b0_a_addr    (in_b0_a_addr),
    .b0_a_din     (in_b0_a_din),
    .b0_a_be      (in_b0_a_be),
    .b0_b_en      (in_b0_b_en),
    .b0_b_addr    (in_b0_b_addr),
    .b0_b_din     (in_b0_b_din),
    .b0_b_be      (in_b0_b_be),
    .c_men        (in_c_men),
    .c_wen        (in_c_wen),
    .c_ren        (in_c_ren),
    .c_addr       (in_c_addr),
    .c_din        (in_c_din),
    .c_q          (c_q)
  );

  // OUTER DECODER AND INTERLEAVERS
  wire         read_load;
  wire         read_step;
  wire [10:0]  read_even;
  wire [10:0]  read_odd;
  wire         write_load;
  wire         write_step;
  wire [10:0]  write_even;
  wire [10:0]  write_odd;
  wire         out_b0_a_en;
  wire [8:0]   out_b0_a_addr;
  wire         out_b0_b_en;
  wire [8:0]   out_b0_b_addr;
  wire         out_b1_a_en;
  wire [8:0]   out_b1_a_addr;
  wire [7:0]   out_b1_a_din;
  wire [3:0]   out_b1_a_be;
  wire         out_b1_b_en;
  wire [8:0]   out_b1_b_addr;
  wire [7:0]   out_b1_b_din;
  wire [3:0]   out_b1_b_be;
  wire [1:0]   out_c_men;
  wire         out_c_wen;
  wire         out_c_ren;
  wire [8:0]   out_c_addr;
  wire [31:0]  out_c_din;

  interleaver u_read_interleaver (
    .clk       (outer_clk),
    .rst_n     (rst_n),
    .clear     (decoder_rst),
    .load      (read_load),
    .backward  (outer_backward),
    .step      (read_step),
    .addr_even (read_even),
    .addr_odd  (read_odd)
  );

  // The write-back addresses of the extrinsics come from a second
  // interleaver in step with the writes, in place of a delay line.
  interleaver u_write_interleaver (
    .clk       (outer_clk),
    .rst_n     (rst_n),
    .clear     (decoder_rst),
    .load      (write_load),
    .backward  (outer_backward),
    .step      (write_step),
    .addr_even (write_even),
    .addr_odd  (write_odd)
  );

  outer_bcjr u_outer (
    .clk        (outer_clk),
    .rst_n      (rst_n),
    .clear      (decoder_rst),
    .start      (outer_start),
    .backward   (outer_backward),
    .last       (outer_last),
    .done       (outer_done),
    .read_load  (read_load),
    .read_step  (read_step),
    .read_even  (read_even),
    .read_odd   (read_odd),
    .write_load (write_load),
    .write_step (write_step),
    .write_even (write_even),
    .write_odd  (write_odd),
    .b0_a_en    (out_b0_a_en),
    .b0_a_addr  (out_b0_a_addr),
    .b0_a_q     (b0_a_q),
    .b0_b_en    (out_b0_b_en),
    .b0_b_addr  (out_b0_b_addr),
    .b0_b_q     (b0_b_q),
    .b1_a_en    (out_b1_a_en),
    .b1_a_addr  (out_b1_a_addr),
    .b1_a_din   (out_b1_a_din),
    .b1_a_be    (out_b1_a_be),
    .b1_b_en    (out_b1_b_en),
    .b1_b_addr  (out_b1_b_addr),
    .b1_b_din   (out_b1_b_din),
    .b1_b_be    (out_b1_b_be),
    .c_men      (out_c_men),
    .c_wen      (out_c_wen),
    .c_ren      (out_c_ren),
    .c_addr     (out_c_addr),
    .c_din      (out_c_din),
    .c_q        (c_q),
    .dec_valid  (dec_valid),
    .dec_bit    (dec_bit)
  );

  // MACRO PORT REGISTERS
  // Both decoders register their requests and hold them at zero while idle,
  // so the two are merged here by OR alone. Writes are byte-masked, so one
  // flop drives the eight mask bits of a byte, and an outer extrinsic byte
  // is driven to all four byte lanes.
  wire [1:0]  c_men  = in_c_men | out_c_men;
  wire        c_wen  = in_c_wen | out_c_wen;
  wire        c_ren  = in_c_ren | out_c_ren;
  wire [8:0]  c_addr = in_c_addr | out_c_addr;
  wire [31:0] c_din  = in_c_din | out_c_din;

  reg  [3:0]  b0_a_be;
  reg  [3:0]  b0_b_be;
  reg  [3:0]  b1_a_be;
  reg  [3:0]  b1_b_be;
  reg  [7:0]  b1_a_byte;
  reg  [7:0]  b1_b_byte;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mr_en     <= 1'b0;
      mr_addr   <= 9'd0;
      b0_a_men  <= 1'b0;
      b0_a_wen  <= 1'b0;
      b0_a_ren  <= 1'b0;
      b0_a_addr <= 9'd0;
      b0_a_din  <= 32'd0;
      b0_a_be   <= 4'd0;
      b0_b_men  <= 1'b0;
      b0_b_wen  <= 1'b0;
      b0_b_ren  <= 1'b0;
      b0_b_addr <= 9'd0;
      b0_b_din  <= 32'd0;
      b0_b_be   <= 4'd0;
      b1_a_men  <= 1'b0;
      b1_a_wen  <= 1'b0;
      b1_a_ren  <= 1'b0;
      b1_a_addr <= 9'd0;
      b1_a_byte <= 8'd0;
      b1_a_be   <= 4'd0;
      b1_b_men  <= 1'b0;
      b1_b_wen  <= 1'b0;
      b1_b_ren  <= 1'b0;
      b1_b_addr <= 9'd0;
      b1_b_byte <= 8'd0;
      b1_b_be   <= 4'd0;
      c0_men    <= 1'b0;
      c0_wen    <= 1'b0;
      c0_ren    <= 1'b0;
      c0_addr   <= 9'd0;
      c0_din    <= 32'd0;
      c1_men    <= 1'b0;
      c1_wen    <= 1'b0;
      c1_ren    <= 1'b0;
      c1_addr   <= 9'd0;
      c1_din    <= 32'd0;
    end else if (decoder_rst) begin
      mr_en     <= 1'b0;
      b0_a_men  <= 1'b0;
      b0_b_men  <= 1'b0;
      b1_a_men  <= 1'b0;
      b1_b_men  <= 1'b0;
      c0_men    <= 1'b0;
      c1_men    <= 1'b0;
    end else begin
      mr_en     <= in_mr_en;
      mr_addr   <= in_mr_addr;

      b0_a_men  <= in_b0_a_en | out_b0_a_en;
      b0_a_wen  <= in_b0_a_en;
      b0_a_ren  <= out_b0_a_en;
      b0_a_addr <= in_b0_a_addr | out_b0_a_addr;
      b0_a_din  <= in_b0_a_din;
      b0_a_be   <= in_b0_a_be;
      b0_b_men  <= in_b0_b_en | out_b0_b_en;
      b0_b_wen  <= in_b0_b_en;
      b0_b_ren  <= out_b0_b_en;
      b0_b_addr <= in_b0_b_addr | out_b0_b_addr;
      b0_b_din  <= in_b0_b_din;
      b0_b_be   <= in_b0_b_be;

      b1_a_men  <= in_b1_a_en | out_b1_a_en;
      b1_a_wen  <= out_b1_a_en;
      b1_a_ren  <= in_b1_a_en;
      b1_a_addr <= in_b1_a_addr | out_b1_a_addr;
      b1_a_byte <= out_b1_a_din;
      b1_a_be   <= out_b1_a_be;
      b1_b_men  <= in_b1_b_en | out_b1_b_en;
      b1_b_wen  <= out_b1_b_en;
      b1_b_ren  <= in_b1_b_en;
      b1_b_addr <= in_b1_b_addr | out_b1_b_addr;
      b1_b_byte <= out_b1_b_din;
      b1_b_be   <= out_b1_b_be;

      c0_men    <= c_men[0];
      c0_wen    <= c_wen;
      c0_ren    <= c_ren;
      c0_addr   <= c_addr;
      c0_din    <= c_din;
      c1_men    <= c_men[1];
      c1_wen    <= c_wen;
      c1_ren    <= c_ren;
      c1_addr   <= c_addr;
      c1_din    <= c_din;
    end
  end

  assign b0_a_bm  = {{8{b0_a_be[3]}}, {8{b0_a_be[2]}}, {8{b0_a_be[1]}}, {8{b0_a_be[0]}}};
  assign b0_b_bm  = {{8{b0_b_be[3]}}, {8{b0_b_be[2]}}, {8{b0_b_be[1]}}, {8{b0_b_be[0]}}};
  assign b1_a_bm  = {{8{b1_a_be[3]}}, {8{b1_a_be[2]}}, {8{b1_a_be[1]}}, {8{b1_a_be[0]}}};
  assign b1_b_bm  = {{8{b1_b_be[3]}}, {8{b1_b_be[2]}}, {8{b1_b_be[1]}}, {8{b1_b_be[0]}}};
  assign b1_a_din = {4{b1_a_byte}};
  assign b1_b_din = {4{b1_b_byte}};
  assign c0_bm    = {32{c0_wen}};
  assign c1_bm    = {32{c1_wen}};

  // FORWARD METRIC READ DATA
  // The half that was read is remembered until its data is in the wrapper.
  reg c_read_high;
  reg c_read_high_d1;
  reg c_read_high_d2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_read_high    <= 1'b0;
      c_read_high_d1 <= 1'b0;
      c_read_high_d2 <= 1'b0;
    end else begin
      if (c_ren)
        c_read_high <= c_men[1];
      c_read_high_d1 <= c_read_high;
      c_read_high_d2 <= c_read_high_d1;
    end
  end

  assign c_q = c_read_high_d2 ? c1_q : c0_q;

endmodule
