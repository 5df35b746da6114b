// Decoder control: hand-over, iteration count, pass sequence and output pushes.
module decoder_ctrl #(
  parameter LANES = 16
) (
  input             clk,
  input             rst_n,
  input             decoder_rst,
  input             ho_valid,
  input             ho_buf,
  input      [1:0]  ho_order,
  input      [1:0]  ho_next_order,
  input      [9:0]  ho_next_width,
  input      [3:0]  iter_max,
  input             out_room,
  input             inner_done,
  input             outer_done,
  input             dec_valid,
  input             dec_bit,
  output reg [1:0]  owner_clear,
  output            dec_busy,
  output reg [3:0]  iterations,
  output reg        push_valid,
  output reg [31:0] push_data,
  output reg        push_first,
  output reg        push_last,
  output reg        mr_buf,
  output reg [1:0]  order,
  output reg        inner_start,
  output reg        inner_backward,
  output reg        inner_zero,
  output reg        outer_start,
  output reg        outer_backward,
  output reg        outer_last,
  output            inner_clock_en,
  output            outer_clock_en
);

  localparam [3:0] IDLE       = 4'd0;
  localparam [3:0] ITERATE    = 4'd1;
  localparam [3:0] INNER_FWD  = 4'd2;
  localparam [3:0] INNER_BWD  = 4'd3;
  localparam [3:0] OUTER_FWD  = 4'd4;
  localparam [3:0] OUTER_BWD  = 4'd5;
  localparam [3:0] FINAL_BWD  = 4'd6;
  localparam [3:0] FINAL_FWD  = 4'd7;

  localparam [1:0] CALC_IDLE   = 2'd0;
  localparam [1:0] CALC_FILL   = 2'd1;
  localparam [1:0] CALC_SCALE  = 2'd2;
  localparam [1:0] CALC_DIVIDE = 2'd3;

  // Planned cycles of one iteration at the order of the codeword
  function [12:0] iteration_cycles;
    input [1:0] code;
    begin
      case (code)
        2'd0:    iteration_cycles = 13'd4224;
        2'd1:    iteration_cycles = 13'd3542;
        2'd2:    iteration_cycles = (LANES == 16) ? 13'd3200 : 13'd4224;
        default: iteration_cycles = (LANES == 16) ? 13'd3816 : 13'd5456;
      endcase
    end
  endfunction

  // Frame length F(M) in slots
  function [13:0] frame_slots;
    input [1:0] code;
    begin
      case (code)
        2'd0:    frame_slots = 14'd4160;
        2'd1:    frame_slots = 14'd5592;
        2'd2:    frame_slots = 14'd8448;
        default: frame_slots = 14'd13632;
      endcase
    end
  endfunction

  // PENDING HAND-OVER AND ITERATION COUNT
  reg        pend_valid;
  reg        pend_ready;
  reg        pend_buf;
  reg [1:0]  pend_order;
  reg [3:0]  pend_count;
  reg [3:0]  pend_max;
  reg [1:0]  calc_state;
  reg [3:0]  calc_bit;
  reg [9:0]  calc_width;
  reg [13:0] calc_slots;
  reg [23:0] calc_product;
  reg [17:0] calc_rest;

  reg        act_valid;
  reg        act_buf;
  reg [3:0]  act_count;
  reg [3:0]  iter;
  reg [3:0]  state;

  wire        take_pending = (state == IDLE) & pend_valid & pend_ready & ~decoder_rst;
  wire        accept = ho_valid & ~decoder_rst & (~pend_valid | take_pending);
  wire [27:0] scaled = {calc_product, 4'd0} - {4'd0, calc_product};
  wire [12:0] divisor = iteration_cycles(pend_order);
  wire        fits = (calc_rest >= {5'd0, divisor}) & (pend_count < pend_max);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid   <= 1'b0;
      pend_ready   <= 1'b0;
      pend_buf     <= 1'b0;
      pend_order   <= 2'd0;
      pend_count   <= 4'd0;
      pend_max     <= 4'd1;
      calc_state   <= CALC_IDLE;
      calc_bit     <= 4'd0;
      calc_width   <= 10'd0;
      calc_slots   <= 14'd0;
      calc_product <= 24'd0;
      calc_rest    <= 18'd0;
      iterations   <= 4'd0;
    end else if (decoder_rst) begin
      pend_valid   <= 1'b0;
      pend_ready   <= 1'b0;
      calc_state   <= CALC_IDLE;
    end else begin
      if (take_pending) begin
        pend_valid <= 1'b0;
        pend_ready <= 1'b0;
      end
      if (accept) begin
        pend_valid   <= 1'b1;
        pend_ready   <= 1'b0;
        pend_buf     <= ho_buf;
        pend_order   <= ho_order;
        pend_count   <= 4'd0;
        pend_max     <= (iter_max == 4'd0) ? 4'd1 : iter_max;
        calc_state   <= CALC_FILL;
        calc_bit     <= 4'd0;
        calc_width   <= ho_next_width;
        calc_slots   <= frame_slots(ho_next_order);
        calc_product <= 24'd0;
      end else begin
        case (calc_state)
          CALC_FILL: begin
            // F(Mn) * Wn by shift and add, one width bit a cycle
            if (calc_width[0])
              calc_product <= calc_product + ({10'd0, calc_slots} << calc_bit);
            calc_width <= calc_width >> 1;
            calc_bit   <= calc_bit + 4'd1;
            if (calc_bit == 4'd9)
              calc_state <= CALC_SCALE;
          end
          CALC_SCALE: begin
            // Tf = F * W * 120 / 4096 = F * W * 15 / 512
            calc_rest  <= scaled[26:9];
            calc_state <= CALC_DIVIDE;
          end
          CALC_DIVIDE: begin
            if (fits) begin
              calc_rest  <= calc_rest - {5'd0, divisor};
              pend_count <= pend_count + 4'd1;
            end else begin
              if (pend_count == 4'd0)
                pend_count <= 4'd1;
              iterations <= (pend_count == 4'd0) ? 4'd1 : pend_count;
              pend_ready <= 1'b1;
              calc_state <= CALC_IDLE;
            end
          end
          default: begin
            calc_state <= CALC_IDLE;
          end
        endcase
      end
    end
  end

  // PASS SEQUENCE
  wire last_iter = (iter == act_count);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      act_valid      <= 1'b0;
      act_buf        <= 1'b0;
      act_count      <= 4'd1;
      iter           <= 4'd0;
      mr_buf         <= 1'b0;
      order          <= 2'd0;
      inner_start    <= 1'b0;
      inner_backward <= 1'b0;
      inner_zero     <= 1'b0;
      outer_start    <= 1'b0;
      outer_backward <= 1'b0;
      outer_last     <= 1'b0;
    end else if (decoder_rst) begin
      state          <= IDLE;
      act_valid      <= 1'b0;
      iter           <= 4'd0;
      inner_start    <= 1'b0;
      outer_start    <= 1'b0;
    end else begin
      inner_start   <= 1'b0;
      outer_start   <= 1'b0;
      case (state)
        IDLE: begin
          if (take_pending) begin
            act_valid <= 1'b1;
            act_buf   <= pend_buf;
            act_count <= pend_count;
            mr_buf    <= pend_buf;
            order     <= pend_order;
            iter      <= 4'd1;
            state     <= ITERATE;
          end
        end
        ITERATE: begin
          // The last iteration pushes 32 words, so it waits for room.
          if (!last_iter || out_room) begin
            inner_start    <= 1'b1;
            inner_backward <= 1'b0;
            inner_zero     <= (iter == 4'd1);
            state          <= INNER_FWD;
          end
        end
        INNER_FWD: begin
          if (inner_done) begin
            inner_start    <= 1'b1;
            inner_backward <= 1'b1;
            state          <= INNER_BWD;
          end
        end
        INNER_BWD: begin
          if (inner_done) begin
            outer_start    <= 1'b1;
            outer_backward <= last_iter;
            outer_last     <= last_iter;
            state          <= last_iter ? FINAL_BWD : OUTER_FWD;
          end
        end
        OUTER_FWD: begin
          if (outer_done) begin
            outer_start    <= 1'b1;
            outer_backward <= 1'b1;
            outer_last     <= 1'b0;
            state          <= OUTER_BWD;
          end
        end
        OUTER_BWD: begin
          if (outer_done) begin
            iter  <= iter + 4'd1;
            state <= ITERATE;
          end
        end
        FINAL_BWD: begin
          if (outer_done) begin
            outer_start    <= 1'b1;
            outer_backward <= 1'b0;
            outer_last     <= 1'b1;
            state          <= FINAL_FWD;
          end
        end
        FINAL_FWD: begin
          if (outer_done) begin
            act_valid <= 1'b0;
            state     <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign dec_busy       = act_valid | pend_valid;
  assign inner_clock_en = (state == INNER_FWD) | (state == INNER_BWD);
  assign outer_clock_en = (state == OUTER_FWD) | (state == OUTER_BWD) |
                          (state == FINAL_BWD) | (state == FINAL_FWD);

  // BUFFER RELEASE
  // A decoder reset releases the buffers it holds, and a hand-over that
  // cannot be taken is released at once, so no owner flag stays set.
  wire [1:0] ho_mask   = ho_valid ? (ho_buf ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] act_mask  = act_valid ? (act_buf ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] pend_mask = pend_valid ? (pend_buf ? 2'b10 : 2'b01) : 2'b00;
  wire       finish    = (state == FINAL_FWD) & outer_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      owner_clear <= 2'b00;
    else if (decoder_rst)
      owner_clear <= act_mask | pend_mask | ho_mask;
    else
      owner_clear <= (finish ? act_mask : 2'b00) | ((ho_valid & ~accept) ? ho_mask : 2'b00);
  end

  // OUTPUT WORDS
  // Bits u_0 to u_1015 arrive in order. Word 31 carries bytes 124 to 126
  // and a zero byte.
  reg  [9:0]  bit_count;
  reg  [30:0] bits;
  wire        bit_used  = dec_valid & (bit_count < 10'd1016);
  wire        word_full = (bit_count[4:0] == 5'd31);
  wire        word_tail = (bit_count == 10'd1015);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count  <= 10'd0;
      bits       <= 31'd0;
      push_valid <= 1'b0;
      push_data  <= 32'd0;
      push_first <= 1'b0;
      push_last  <= 1'b0;
    end else if (decoder_rst) begin
      bit_count  <= 10'd0;
      push_valid <= 1'b0;
      push_first <= 1'b0;
      push_last  <= 1'b0;
    end else begin
      push_valid <= 1'b0;
      push_first <= 1'b0;
      push_last  <= 1'b0;
      if (outer_start) begin
        bit_count <= 10'd0;
      end else if (dec_valid) begin
        bit_count <= bit_count + 10'd1;
        if (bit_used) begin
          bits <= {bits[29:0], dec_bit};
          if (word_full || word_tail) begin
            push_valid <= 1'b1;
            push_data  <= word_tail ? {bits[22:0], dec_bit, 8'd0} : {bits, dec_bit};
            push_first <= (bit_count == 10'd31);
            push_last  <= word_tail;
          end
        end
      end
    end
  end

endmodule
