// Memory BIST collar: registers the test operations next to one macro and compares its reads.
module mbist_collar #(
  parameter ADDR_WIDTH = 9,
  parameter DATA_WIDTH = 32,
  parameter DEPTH      = 512,
  parameter TWO_PORT   = 0
) (
  input                       clk,
  input                       rst_n,

  // from the controller
  input                       test_func_en,
  input                       test_en,
  input                       test_clear,
  input                       op_valid,
  input                       op_write,
  input                       op_data,
  input                       op_port_b,
  input      [8:0]            op_addr,

  // to the wrapper
  output reg                  func_en,
  output reg                  a_bist_en,
  output reg                  a_bist_men,
  output reg                  a_bist_wen,
  output reg                  a_bist_ren,
  output reg [ADDR_WIDTH-1:0] a_bist_addr,
  output reg [DATA_WIDTH-1:0] a_bist_din,
  output     [DATA_WIDTH-1:0] a_bist_bm,
  output reg                  b_bist_en,
  output reg                  b_bist_men,
  output reg                  b_bist_wen,
  output reg                  b_bist_ren,
  output reg [ADDR_WIDTH-1:0] b_bist_addr,
  output     [DATA_WIDTH-1:0] b_bist_din,
  output     [DATA_WIDTH-1:0] b_bist_bm,

  // from the wrapper
  input      [DATA_WIDTH-1:0] a_q,
  input      [DATA_WIDTH-1:0] b_q,

  output reg                  fail
);

  // OPERATION DECODE
  // Addresses beyond the macro's depth are skipped, so one address
  // sequence serves every macro.
  localparam [9:0] DEPTH_LIMIT = DEPTH;

  wire in_range;
  wire use_port_b;
  wire op_a;
  wire op_b;

  assign in_range   = ({1'b0, op_addr} < DEPTH_LIMIT);
  assign use_port_b = (TWO_PORT != 0) & op_port_b;
  assign op_a       = op_valid & in_range & ~op_port_b;
  assign op_b       = op_valid & in_range & use_port_b;

  assign a_bist_bm  = {DATA_WIDTH{1'b1}};
  assign b_bist_din = {DATA_WIDTH{1'b0}};
  assign b_bist_bm  = {DATA_WIDTH{1'b0}};

  // PORT REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_en     <= 1'b1;
      a_bist_en   <= 1'b0;
      a_bist_men  <= 1'b0;
      a_bist_wen  <= 1'b0;
      a_bist_ren  <= 1'b0;
      a_bist_addr <= {ADDR_WIDTH{1'b0}};
      a_bist_din  <= {DATA_WIDTH{1'b0}};
      b_bist_en   <= 1'b0;
      b_bist_men  <= 1'b0;
      b_bist_wen  <= 1'b0;
      b_bist_ren  <= 1'b0;
      b_bist_addr <= {ADDR_WIDTH{1'b0}};
    end else begin
      func_en     <= test_func_en;
      a_bist_en   <= test_en;
      a_bist_men  <= op_a;
      a_bist_wen  <= op_a & op_write;
      a_bist_ren  <= op_a & ~op_write;
      a_bist_addr <= op_addr[ADDR_WIDTH-1:0];
      a_bist_din  <= {DATA_WIDTH{op_data}};
      b_bist_en   <= test_en & (TWO_PORT != 0);
      b_bist_men  <= op_b;
      b_bist_wen  <= 1'b0;
      b_bist_ren  <= op_b;
      b_bist_addr <= op_addr[ADDR_WIDTH-1:0];
    end
  end

  // READ COMPARE
  // The wrapper's q holds the read data two cycles after the port
  // registers present the request.
  reg                  read_stage1;
  reg                  read_stage2;
  reg                  port_b_stage1;
  reg                  port_b_stage2;
  reg                  expect_stage1;
  reg                  expect_stage2;
  wire [DATA_WIDTH-1:0] read_word;
  wire                 mismatch;

  assign read_word = port_b_stage2 ? b_q : a_q;
  assign mismatch  = |(read_word ^ {DATA_WIDTH{expect_stage2}});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1   <= 1'b0;
      read_stage2   <= 1'b0;
      port_b_stage1 <= 1'b0;
      port_b_stage2 <= 1'b0;
      expect_stage1 <= 1'b0;
      expect_stage2 <= 1'b0;
      fail          <= 1'b0;
    end else begin
      read_stage1   <= (a_bist_men & a_bist_ren) | (b_bist_men & b_bist_ren);
      read_stage2   <= read_stage1;
      port_b_stage1 <= b_bist_men;
      port_b_stage2 <= port_b_stage1;
      expect_stage1 <= a_bist_din[0];
      expect_stage2 <= expect_stage1;
      if (test_clear)
        fail <= 1'b0;
      else if (read_stage2 && mismatch)
        fail <= 1'b1;
    end
  end

endmodule
