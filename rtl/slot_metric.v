// Slot metrics, packing into the metric buffer being filled, and buffer owner flags.
module slot_metric (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        intake_rst,
  input  wire        slot_valid,
  input  wire [3:0]  slot_count,
  input  wire        slot_erased,
  input  wire [3:0]  slot_scale,
  input  wire [3:0]  slot_erase_metric,
  input  wire        slot_data,
  input  wire [13:0] slot_index,
  input  wire        frame_start,
  input  wire        frame_end,
  input  wire [1:0]  frame_order,
  input  wire [9:0]  frame_width,
  input  wire [15:0] frame_number,
  input  wire [1:0]  next_order,
  input  wire [9:0]  next_width,
  input  wire        frame_abort,
  output reg         mw_en,
  output reg         mw_buf,
  output reg         mw_macro,
  output reg  [8:0]  mw_addr,
  output reg  [63:0] mw_din,
  output reg  [63:0] mw_bm,
  output reg         ho_valid,
  output reg         ho_buf,
  output reg  [1:0]  ho_order,
  output reg  [9:0]  ho_width,
  output reg  [15:0] ho_frame,
  output reg  [1:0]  ho_next_order,
  output reg  [9:0]  ho_next_width,
  output reg  [1:0]  owner,
  input  wire [1:0]  owner_clear,
  output reg         frame_dropped
);

  // METRIC
  wire [7:0] product = slot_count * slot_scale;
  wire [5:0] scaled = product[7:2];
  wire [3:0] metric = slot_erased ? slot_erase_metric :
                      ((scaled > 6'd15) ? 4'd15 : scaled[3:0]);

  // FILL STATE
  reg        filling;
  reg        turn;                  // buffer taken by the next frame
  reg [31:0] pack;                  // eight metrics of one half word
  reg [1:0]  fill_order;
  reg [9:0]  fill_width;
  reg [15:0] fill_frame;
  reg        fill_done;             // last write issued, hand-over next
  reg [1:0]  done_next_order;
  reg [9:0]  done_next_width;

  wire        take_buffer = slot_valid & slot_data & frame_start & ~owner[turn];
  wire        drop_frame = slot_valid & slot_data & frame_start & owner[turn];
  wire        store = slot_valid & slot_data & (filling | take_buffer) & ~frame_abort;
  wire        group_full = store & ((slot_index[2:0] == 3'd7) | frame_end);
  wire [31:0] pack_next = pack | ({28'd0, metric} << {slot_index[2:0], 2'b00});
  wire        hand_over = store & frame_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling       <= 1'b0;
      turn          <= 1'b0;
      pack          <= 32'd0;
      fill_order    <= 2'd0;
      fill_width    <= 10'd0;
      fill_frame    <= 16'd0;
      fill_done     <= 1'b0;
      done_next_order <= 2'd0;
      done_next_width <= 10'd0;
      mw_en         <= 1'b0;
      mw_buf        <= 1'b0;
      mw_macro      <= 1'b0;
      mw_addr       <= 9'd0;
      mw_din        <= 64'd0;
      mw_bm         <= 64'd0;
      ho_valid      <= 1'b0;
      ho_buf        <= 1'b0;
      ho_order      <= 2'd0;
      ho_width      <= 10'd0;
      ho_frame      <= 16'd0;
      ho_next_order <= 2'd0;
      ho_next_width <= 10'd0;
      frame_dropped <= 1'b0;
    end else if (intake_rst) begin
      filling       <= 1'b0;
      pack          <= 32'd0;
      fill_done     <= 1'b0;
      mw_en         <= 1'b0;
      ho_valid      <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      mw_en         <= 1'b0;
      ho_valid      <= 1'b0;
      frame_dropped <= drop_frame;

      // buffer take
      if (take_buffer) begin
        turn       <= ~turn;
        mw_buf     <= turn;
        fill_order <= frame_order;
        fill_width <= frame_width;
        fill_frame <= frame_number;
      end

      if (frame_abort | drop_frame | hand_over)
        filling <= 1'b0;
      else if (take_buffer)
        filling <= 1'b1;

      // packing
      if (frame_abort | drop_frame | group_full)
        pack <= 32'd0;
      else if (store)
        pack <= pack_next;

      if (group_full) begin
        mw_en    <= 1'b1;
        mw_macro <= slot_index[3];
        mw_addr  <= slot_index[13:5];
        mw_din   <= {pack_next, pack_next};
        mw_bm    <= slot_index[4] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end

      // The hand-over follows the last write by a cycle, so the decoder
      // never sees its buffer written.
      fill_done <= hand_over;
      if (hand_over) begin
        done_next_order <= next_order;
        done_next_width <= next_width;
      end
      if (fill_done) begin
        ho_valid      <= 1'b1;
        ho_buf        <= mw_buf;
        ho_order      <= fill_order;
        ho_width      <= fill_width;
        ho_frame      <= fill_frame;
        ho_next_order <= done_next_order;
        ho_next_width <= done_next_width;
      end
    end
  end

  // OWNER FLAGS
  // Only rst_n clears them, so a soft reset on either side keeps the buffer
  // the other side holds. A set wins over a clear in the same cycle.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      owner <= 2'b00;
    else
      owner <= (owner & ~owner_clear) | ({2{fill_done & ~intake_rst}} & (mw_buf ? 2'b10 : 2'b01));
  end

endmodule
