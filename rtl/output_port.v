// Output FIFO control, codeword byte framing and the forwarded output clock.
module output_port (
  input             clk,
  input             rst_n,
  input             reset_release,      // first cycle after the core reset ends
  input             test_mode,
  input             decoder_rst,
  input             output_rst,
  input             push_valid,
  input      [31:0] push_data,
  input             push_first,
  input             push_last,
  output reg        out_room,
  output reg        codeword_pushed,    // last word of a codeword accepted
  output reg        fifo_men,
  output reg        fifo_wen,
  output reg        fifo_ren,
  output reg [7:0]  fifo_addr,
  output reg [31:0] fifo_din,
  input      [31:0] fifo_q,
  output            out_clk,
  output reg        out_valid,
  output reg        out_frame,
  output reg [7:0]  out_data
);

  localparam [6:0] LAST_BYTE = 7'd126;

  // DIVIDED CLOCK
  // The divider has no reset, so out_clk keeps running while rst_n is low.
  // It is set to a known phase one edge after the core reset ends, which is
  // where a 4-state simulation first gets a defined value for it. A
  // stretched out_clk cycle can therefore only start in the first cycle
  // after the reset, when no codeword can be waiting.
  // Every clk-side signal that the output registers sample changes only at
  // the clk edge where out_clk falls, so each capture has one clk period of
  // setup and the clk edge that coincides with the capture edge launches
  // nothing.
  reg  phase;
  wire divided_clk;
  wire output_clk;
  wire update;

  always @(posedge clk) begin
    if (reset_release)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  sg13g2_buf_4 u_out_clk_buf (
    .A (phase),
    .X (divided_clk)
  );

  clock_mux u_out_clk_mux (
    .func_clk  (divided_clk),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (output_clk)
  );

  assign out_clk = divided_clk;
  assign update  = phase;

  // POINTERS
  reg  [8:0]  write_ptr;
  reg  [8:0]  commit_ptr;
  reg  [8:0]  read_ptr;
  wire [8:0]  used_words;
  wire [8:0]  committed_words;
  wire        codeword_ready;

  assign used_words      = write_ptr - read_ptr;
  assign committed_words = commit_ptr - read_ptr;
  assign codeword_ready  = (committed_words >= 9'd32);

  // PUSH REGISTER
  reg         discard;                    // after output reset, until push_first
  reg         hold_valid;
  reg  [31:0] hold_data;
  reg  [7:0]  hold_addr;
  reg         hold_last;
  wire        push_accept;

  assign push_accept = push_valid & ~decoder_rst & ~output_rst & (~discard | push_first);

  // FETCH CONTROL
  reg         read_busy;                  // one word in flight or waiting
  reg  [4:0]  fetch_left;                 // words of the codeword still to fetch
  reg         fetch_open;
  reg         read_stage1;
  reg         read_stage2;
  reg         read_first;
  reg  [31:0] next_word;
  reg         next_valid;
  reg         next_first;
  wire        fetch_want;
  wire        fetch;
  wire        hold_write;
  wire        take_next;

  // A pop waits one cycle when the push register is full and another
  // push arrives, so the held word can leave and no push is lost.
  assign fetch_want = ~output_rst & ~read_busy & (fetch_open | codeword_ready);
  assign fetch      = fetch_want & ~(hold_valid & push_valid);
  assign hold_write = hold_valid & ~fetch;

  // MACRO PORT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_men  <= 1'b0;
      fifo_wen  <= 1'b0;
      fifo_ren  <= 1'b0;
      fifo_addr <= 8'd0;
      fifo_din  <= 32'd0;
    end else begin
      fifo_men <= fetch | (hold_write & ~output_rst);
      fifo_wen <= hold_write & ~output_rst;
      fifo_ren <= fetch;
      if (fetch)
        fifo_addr <= read_ptr[7:0];
      else if (hold_write)
        fifo_addr <= hold_addr;
      if (hold_write)
        fifo_din <= hold_data;
    end
  end

  // WRITE SIDE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= 9'd0;
      commit_ptr <= 9'd0;
      discard    <= 1'b1;
      hold_valid <= 1'b0;
      hold_data  <= 32'd0;
      hold_addr  <= 8'd0;
      hold_last  <= 1'b0;
    end else if (output_rst) begin
      write_ptr  <= 9'd0;
      commit_ptr <= 9'd0;
      discard    <= 1'b1;
      hold_valid <= 1'b0;
      hold_last  <= 1'b0;
    end else begin
      if (push_accept) begin
        assert (used_words != 9'd256);
        hold_valid <= 1'b1;
        hold_data  <= push_data;
        hold_addr  <= write_ptr[7:0];
        hold_last  <= push_last;
        write_ptr  <= write_ptr + 9'd1;
        discard    <= 1'b0;
        if (push_last)
          commit_ptr <= commit_ptr + 9'd32;
      end else if (hold_write) begin
        hold_valid <= 1'b0;
      end

      // A committed last word still in the register is kept and written.
      if (decoder_rst) begin
        write_ptr <= commit_ptr;
        if (!hold_last || hold_write)
          hold_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_room <= 1'b1;
    else
      out_room <= (used_words <= 9'd224);
  end

  // CODEWORD COUNT EVENT
  // A codeword counts in the cycle its last word is accepted, when
  // commit_ptr moves. The pulse is registered here because reg_file may be
  // placed far from the FIFO.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      codeword_pushed <= 1'b0;
    else
      codeword_pushed <= push_accept & push_last;
  end

  // READ SIDE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr    <= 9'd0;
      fetch_left  <= 5'd0;
      fetch_open  <= 1'b0;
      read_busy   <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_first  <= 1'b0;
      next_word   <= 32'd0;
      next_valid  <= 1'b0;
      next_first  <= 1'b0;
    end else if (output_rst) begin
      read_ptr    <= 9'd0;
      fetch_left  <= 5'd0;
      fetch_open  <= 1'b0;
      read_busy   <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      next_valid  <= 1'b0;
    end else begin
      if (fetch) begin
        read_ptr   <= read_ptr + 9'd1;
        read_busy  <= 1'b1;
        read_first <= ~fetch_open;
        if (fetch_open) begin
          fetch_left <= fetch_left - 5'd1;
          fetch_open <= (fetch_left != 5'd1);
        end else begin
          fetch_left <= 5'd31;
          fetch_open <= 1'b1;
        end
      end

      // the wrapper's q is valid two cycles after the macro port register
      read_stage1 <= fifo_men & fifo_ren;
      read_stage2 <= read_stage1;
      if (read_stage2) begin
        next_word  <= fifo_q;
        next_valid <= 1'b1;
        next_first <= read_first;
      end

      if (take_next) begin
        next_valid <= 1'b0;
        read_busy  <= 1'b0;
      end
    end
  end

  // BYTE SEQUENCE
  // Byte 126 is the last one sent: word 31 carries bytes 124 to 126 and a
  // zero byte that stays in the FIFO.
  reg         sending;
  reg         first_byte;
  reg  [6:0]  byte_count;
  reg  [31:0] shift_word;
  reg         flush;
  wire        start;
  wire        next_byte_word;

  assign start          = update & ~flush & ~output_rst & next_valid & next_first &
                          (~sending | (byte_count == LAST_BYTE));
  assign next_byte_word = update & sending & (byte_count != LAST_BYTE) & (byte_count[1:0] == 2'd3);
  assign take_next      = start | (next_byte_word & next_valid);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending    <= 1'b0;
      first_byte <= 1'b0;
      byte_count <= 7'd0;
      shift_word <= 32'd0;
      flush      <= 1'b0;
    end else begin
      if (output_rst)
        flush <= 1'b1;
      else if (update)
        flush <= 1'b0;

      if (update) begin
        // each word must be fetched before its first byte is due
        if (next_byte_word && !flush && !output_rst)
          assert (next_valid);

        if (flush || output_rst) begin
          sending    <= 1'b0;
          first_byte <= 1'b0;
        end else if (start) begin
          sending    <= 1'b1;
          first_byte <= 1'b1;
          byte_count <= 7'd0;
          shift_word <= next_word;
        end else if (sending && byte_count != LAST_BYTE) begin
          first_byte <= 1'b0;
          byte_count <= byte_count + 7'd1;
          if (byte_count[1:0] == 2'd3)
            shift_word <= next_word;
          else
            shift_word <= {shift_word[23:0], 8'd0};
        end else begin
          sending    <= 1'b0;
          first_byte <= 1'b0;
        end
      end
    end
  end

  // OUTPUT REGISTERS
  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_frame <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_valid <= sending;
      out_frame <= first_byte;
      out_data  <= sending ? shift_word[31:24] : 8'd0;
    end
  end

endmodule
