// QPP interleaver addresses p(2t) and p(2t+1) by recursive differences.
module interleaver (
  input             clk,
  input             rst_n,
  input             clear,
  input             load,
  input             backward,
  input             step,
  output reg [10:0] addr_even,
  output reg [10:0] addr_odd
);

  // p(j) = (31 j + 64 j^2) mod 2048. From step t to t + 1 the even address
  // moves by 318 + 512 t and the odd one by 256 more. The difference register
  // holds the move between the current step and its neighbour in pass order.
  localparam [10:0] EVEN_FIRST = 11'd0;     // p(0)
  localparam [10:0] ODD_FIRST  = 11'd95;    // p(1)
  localparam [10:0] EVEN_LAST  = 11'd194;   // p(2046)
  localparam [10:0] ODD_LAST   = 11'd33;    // p(2047)
  localparam [10:0] MOVE_FIRST = 11'd318;   // from step 0 to 1
  localparam [10:0] MOVE_LAST  = 11'd1342;  // from step 1022 to 1023

  reg         dir_bwd;
  reg  [10:0] move;

  wire [10:0] move_odd = move + 11'd256;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_bwd   <= 1'b0;
      move      <= 11'd0;
      addr_even <= 11'd0;
      addr_odd  <= 11'd0;
    end else if (clear) begin
      dir_bwd   <= 1'b0;
      move      <= 11'd0;
      addr_even <= 11'd0;
      addr_odd  <= 11'd0;
    end else if (load) begin
      dir_bwd   <= backward;
      move      <= backward ? MOVE_LAST : MOVE_FIRST;
      addr_even <= backward ? EVEN_LAST : EVEN_FIRST;
      addr_odd  <= backward ? ODD_LAST : ODD_FIRST;
    end else if (step) begin
      if (dir_bwd) begin
        addr_even <= addr_even - move;
        addr_odd  <= addr_odd - move_odd;
        move      <= move - 11'd512;
      end else begin
        addr_even <= addr_even + move;
        addr_odd  <= addr_odd + move_odd;
        move      <= move + 11'd512;
      end
    end
  end

endmodule
