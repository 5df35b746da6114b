// Slot-phase histogram in the two-port 256x32 macro, with scan and clear.
module phase_histogram (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        intake_rst,
  input  wire        hist_valid,
  input  wire [7:0]  hist_bin,
  input  wire        scan_start,
  input  wire [8:0]  scan_length,
  output reg         scan_valid,
  output reg  [7:0]  scan_bin,
  output reg  [31:0] scan_count,
  output reg         scan_done,
  output reg         ha_men,
  output reg         ha_wen,
  output reg         ha_ren,
  output reg  [7:0]  ha_addr,
  output wire [31:0] ha_din,
  output wire [31:0] ha_bm,
  input  wire [31:0] ha_q,
  output reg         hb_men,
  output reg         hb_wen,
  output wire        hb_ren,
  output reg  [7:0]  hb_addr,
  output reg  [31:0] hb_din,
  output wire [31:0] hb_bm
);

  // Port A reads, and writes zeros only in the wipe. Port B only writes.
  assign ha_din = 32'd0;
  assign ha_bm  = 32'hFFFFFFFF;
  assign hb_ren = 1'b0;
  assign hb_bm  = 32'hFFFFFFFF;

  localparam [2:0] STATE_CLEAR = 3'd0;
  localparam [2:0] STATE_COUNT = 3'd1;
  localparam [2:0] STATE_DRAIN = 3'd2;
  localparam [2:0] STATE_SCAN  = 3'd3;
  localparam [2:0] STATE_WIPE  = 3'd4;

  reg [2:0] state;
  reg       report;                 // scan results go to mode control
  reg [8:0] scan_address;
  reg [8:0] scan_limit;             // bins to read and clear
  reg [8:0] touched;                // bins counted into since the last clear

  // READ PIPELINE
  // Stage 1 is the port A request, q holds the data in stage 3.
  reg       read_valid1;
  reg       scan_tag1;
  reg       read_valid2;
  reg [7:0] read_bin2;
  reg       read_valid3;
  reg [7:0] read_bin3;
  reg       scan_tag2;
  reg       scan_tag3;

  // WRITE AND FORWARD PIPELINE
  // Port B holds the newest value, then two older copies: a read that was
  // sent before or during the write of its bin takes the newest of them.
  reg        forward_valid2;
  reg [7:0]  forward_bin2;
  reg [31:0] forward_count2;
  reg [31:0] forward_count3;

  // The newest copy of the bin in stage 3 is chosen by compares made one
  // stage earlier, and every candidate is incremented in parallel, so the
  // path from the macro's capture flop is one increment and one mux.
  reg [3:0] source3;                // one-hot: port B, copy 2, copy 3, q

  wire match1 = read_valid3 & (read_bin3 == read_bin2);
  wire match2 = hb_men & (hb_addr == read_bin2);
  wire match3 = forward_valid2 & (forward_bin2 == read_bin2);
  wire [3:0] source2 = match1 ? 4'b0001 :
                       match2 ? 4'b0010 :
                       match3 ? 4'b0100 : 4'b1000;

  function [31:0] saturating_increment;
    input [31:0] value;
    saturating_increment = (&value) ? value : value + 32'd1;
  endfunction

  wire [31:0] updated = ({32{source3[0]}} & saturating_increment(hb_din)) |
                        ({32{source3[1]}} & saturating_increment(forward_count2)) |
                        ({32{source3[2]}} & saturating_increment(forward_count3)) |
                        ({32{source3[3]}} & saturating_increment(ha_q));

  wire pipeline_busy = read_valid1 | read_valid2 | read_valid3 | hb_men;
  wire scan_sent = (scan_address == scan_limit);

  // WIPE
  // A width change within a window can leave counts at or above the NB of
  // its scan, which reads only NB bins. Those bins are cleared after the
  // scan from both ends, port B upward from NB and port A down from the top
  // bin counted, in at most (256 - 80) / 2 + 1 cycles. The estimates take
  // at least 120 cycles after scan_done and counting restarts only at the
  // close that applies them, so no event arrives during the wipe.
  wire [8:0] wipe_top = touched - 9'd1;
  wire       wipe_low = (state == STATE_WIPE) & (scan_address < touched);
  wire       wipe_high = wipe_low & (scan_address < wipe_top);

  wire scan_read = ((state == STATE_SCAN) | (state == STATE_CLEAR)) & ~scan_sent;
  wire count_read = (state == STATE_COUNT) & hist_valid;

  // A read that would meet the write of its own bin in the next cycle is
  // not sent to the macro, because the forward path covers it anyway.
  wire read_skip = count_read & read_valid3 & (read_bin3 == hist_bin);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_CLEAR;
      report         <= 1'b0;
      scan_address   <= 9'd0;
      scan_limit     <= 9'd256;
      touched        <= 9'd0;
      ha_men         <= 1'b0;
      ha_wen         <= 1'b0;
      ha_ren         <= 1'b0;
      ha_addr        <= 8'd0;
      read_valid1    <= 1'b0;
      scan_tag1      <= 1'b0;
      read_valid2    <= 1'b0;
      read_bin2      <= 8'd0;
      read_valid3    <= 1'b0;
      read_bin3      <= 8'd0;
      source3        <= 4'b1000;
      scan_tag2      <= 1'b0;
      scan_tag3      <= 1'b0;
      hb_men         <= 1'b0;
      hb_wen         <= 1'b0;
      hb_addr        <= 8'd0;
      hb_din         <= 32'd0;
      forward_valid2 <= 1'b0;
      forward_bin2   <= 8'd0;
      forward_count2 <= 32'd0;
      forward_count3 <= 32'd0;
      scan_valid     <= 1'b0;
      scan_bin       <= 8'd0;
      scan_count     <= 32'd0;
      scan_done      <= 1'b0;
    end else if (intake_rst) begin
      state          <= STATE_CLEAR;
      report         <= 1'b0;
      scan_address   <= 9'd0;
      scan_limit     <= 9'd256;
      touched        <= 9'd0;
      ha_men         <= 1'b0;
      ha_wen         <= 1'b0;
      ha_ren         <= 1'b0;
      read_valid1    <= 1'b0;
      scan_tag1      <= 1'b0;
      read_valid2    <= 1'b0;
      read_valid3    <= 1'b0;
      scan_tag2      <= 1'b0;
      scan_tag3      <= 1'b0;
      hb_men         <= 1'b0;
      hb_wen         <= 1'b0;
      forward_valid2 <= 1'b0;
      scan_valid     <= 1'b0;
      scan_done      <= 1'b0;
    end else begin
      // read requests
      read_valid1 <= scan_read | count_read;
      ha_men      <= scan_read | (count_read & ~read_skip) | wipe_high;
      ha_wen      <= wipe_high;
      ha_ren      <= scan_read | (count_read & ~read_skip);
      if (scan_read)
        ha_addr <= scan_address[7:0];
      else if (count_read)
        ha_addr <= hist_bin;
      else if (wipe_high)
        ha_addr <= wipe_top[7:0];
      scan_tag1 <= scan_read;
      if (count_read && {1'b0, hist_bin} >= touched)
        touched <= {1'b0, hist_bin} + 9'd1;
      if (scan_read | wipe_low)
        scan_address <= scan_address + 9'd1;
      if (wipe_high)
        touched <= wipe_top;

      read_valid2 <= read_valid1;
      read_bin2   <= ha_addr;
      scan_tag2   <= scan_tag1;
      read_valid3 <= read_valid2;
      read_bin3   <= read_bin2;
      source3     <= source2;
      scan_tag3   <= scan_tag2;

      // increment or clear
      hb_men  <= read_valid3 | wipe_low;
      hb_wen  <= read_valid3 | wipe_low;
      hb_addr <= wipe_low ? scan_address[7:0] : read_bin3;
      hb_din  <= (scan_tag3 | wipe_low) ? 32'd0 : updated;

      forward_valid2 <= hb_men;
      forward_bin2   <= hb_addr;
      forward_count2 <= hb_din;
      forward_count3 <= forward_count2;

      // results
      scan_valid <= read_valid3 & scan_tag3 & report;
      scan_bin   <= read_bin3;
      scan_count <= ha_q;
      scan_done  <= 1'b0;

      case (state)
        STATE_COUNT: begin
          if (scan_start) begin
            state      <= STATE_DRAIN;
            report     <= 1'b1;
            scan_limit <= scan_length;
          end
        end
        STATE_DRAIN: begin
          if (!pipeline_busy) begin
            state        <= STATE_SCAN;
            scan_address <= 9'd0;
          end
        end
        STATE_WIPE: begin
          if (~wipe_low) begin
            state   <= STATE_COUNT;
            touched <= 9'd0;
          end
        end
        default: begin
          if (scan_sent & ~pipeline_busy) begin
            state     <= STATE_WIPE;
            report    <= 1'b0;
            scan_done <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
