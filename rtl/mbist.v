// March C- controller for all macros at once, with a port B read pass on the two-port macros.
module mbist (
  input             clk,
  input             rst_n,
  input             bist_start,
  input      [9:0]  collar_fail,

  output reg        bist_busy,
  output reg        bist_done,
  output reg [9:0]  bist_fail,
  output reg        bist_reset,

  // collar bus
  output reg        test_func_en,
  output reg        test_en,
  output reg        test_clear,
  output reg        op_valid,
  output reg        op_write,
  output reg        op_data,
  output reg        op_port_b,
  output reg [8:0]  op_addr
);

  localparam [2:0] STATE_IDLE     = 3'd0;
  localparam [2:0] STATE_SETTLE   = 3'd1;
  localparam [2:0] STATE_FUNC_OFF = 3'd2;
  localparam [2:0] STATE_TEST_ON  = 3'd3;
  localparam [2:0] STATE_MARCH    = 3'd4;
  localparam [2:0] STATE_DRAIN    = 3'd5;
  localparam [2:0] STATE_TEST_OFF = 3'd6;
  localparam [2:0] STATE_FUNC_ON  = 3'd7;

  // March elements:
  //   0 up (w0)       1 up (r0, w1)     2 up (r1, w0)
  //   3 down (r0, w1) 4 down (r1, w0)   5 up (r0)
  //   6 up (r0) through port B
  localparam [2:0] LAST_ELEMENT = 3'd6;

  reg  [2:0] state;
  reg  [3:0] wait_count;
  reg  [2:0] element;
  reg  [8:0] address;
  reg        second_op;

  // ELEMENT DECODE
  wire       paired;
  wire       downward;
  wire       read_value;
  wire       write_value;
  wire       issue_write;
  wire       address_last;
  wire       next_downward;
  wire [2:0] next_element;

  assign paired        = (element >= 3'd1) & (element <= 3'd4);
  assign downward      = (element == 3'd3) | (element == 3'd4);
  assign read_value    = (element == 3'd2) | (element == 3'd4);
  assign write_value   = (element == 3'd1) | (element == 3'd3);
  assign issue_write   = (element == 3'd0) | (paired & second_op);
  assign address_last  = downward ? (address == 9'd0) : (address == 9'd511);
  assign next_element  = element + 3'd1;
  assign next_downward = (next_element == 3'd3) | (next_element == 3'd4);

  // SEQUENCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      wait_count   <= 4'd0;
      element      <= 3'd0;
      address      <= 9'd0;
      second_op    <= 1'b0;
      bist_busy    <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 10'd0;
      bist_reset   <= 1'b0;
      test_func_en <= 1'b1;
      test_en      <= 1'b0;
      test_clear   <= 1'b0;
      op_valid     <= 1'b0;
      op_write     <= 1'b0;
      op_data      <= 1'b0;
      op_port_b    <= 1'b0;
      op_addr      <= 9'd0;
    end else begin
      test_clear <= 1'b0;
      op_valid   <= 1'b0;
      op_write   <= 1'b0;
      op_port_b  <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (bist_start) begin
            state      <= STATE_SETTLE;
            wait_count <= 4'd15;
            bist_busy  <= 1'b1;
            bist_done  <= 1'b0;
            bist_fail  <= 10'd0;
            bist_reset <= 1'b1;
            test_clear <= 1'b1;
          end
        end

        // let the soft resets stop every functional access
        STATE_SETTLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0)
            state <= STATE_FUNC_OFF;
        end

        STATE_FUNC_OFF: begin
          test_func_en <= 1'b0;
          state        <= STATE_TEST_ON;
        end

        STATE_TEST_ON: begin
          test_en   <= 1'b1;
          element   <= 3'd0;
          address   <= 9'd0;
          second_op <= 1'b0;
          state     <= STATE_MARCH;
        end

        STATE_MARCH: begin
          op_valid  <= 1'b1;
          op_write  <= issue_write;
          op_data   <= issue_write ? write_value : read_value;
          op_port_b <= (element == LAST_ELEMENT);
          op_addr   <= address;

          if (paired && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_last) begin
              address <= downward ? address - 9'd1 : address + 9'd1;
            end else if (element == LAST_ELEMENT) begin
              state      <= STATE_DRAIN;
              wait_count <= 4'd7;
            end else begin
              element <= next_element;
              address <= next_downward ? 9'd511 : 9'd0;
            end
          end
        end

        // last compares reach the collars' fail flags
        STATE_DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0)
            state <= STATE_TEST_OFF;
        end

        STATE_TEST_OFF: begin
          test_en   <= 1'b0;
          bist_fail <= collar_fail;
          state     <= STATE_FUNC_ON;
        end

        STATE_FUNC_ON: begin
          test_func_en <= 1'b1;
          bist_reset   <= 1'b0;
          bist_busy    <= 1'b0;
          bist_done    <= 1'b1;
          state        <= STATE_IDLE;
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

endmodule
