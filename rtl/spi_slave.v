// SPI mode 0 target with a turnaround byte on reads and toggle crossings to clk.
module spi_slave (
  input             clk,
  input             rst_n,
  input             test_mode,
  input             spi_sclk,
  input             spi_cs_n,
  input             spi_mosi,
  output            spi_miso,
  output reg        wr_valid,
  output reg [6:0]  wr_addr,
  output reg [15:0] wr_data,
  output reg        rd_req,
  output reg [6:0]  rd_addr,
  input      [15:0] rd_data
);

  // CLEAR AFTER RESET
  // The frame logic stays clear after rst_n rises until spi_cs_n has been
  // high, so a frame that is open when rst_n rises is ignored. A high
  // spi_cs_n sets frames_enabled asynchronously and only rst_n clears it, so
  // no clk flop samples spi_cs_n and the pin stays in the spi_sclk domain.
  wire frames_enabled;
  wire frame_set_n;
  wire frame_active;
  wire frame_rst_n;

  // In test mode rst_n clears the frame logic directly, and the set is held
  // off so that spi_cs_n from the tester reaches no asynchronous pin.
  assign frame_set_n = ~(spi_cs_n & rst_n & ~test_mode);

  sg13g2_sdfbbp_1 u_frames_enabled (
    .CLK     (spi_sclk),
    .D       (frames_enabled),
    .SCD     (1'b0),
    .SCE     (1'b0),
    .SET_B   (frame_set_n),
    .RESET_B (rst_n),
    .Q       (frames_enabled),
    .Q_N     ()
  );

  // frames_enabled and not spi_cs_n, built on a mux cell that takes
  // frames_enabled as select and as low input. Unlike an AND with a high
  // spi_cs_n, its output leaves X when frames_enabled is reset, so the frame
  // logic sees a clear edge in 4-state simulation even if spi_cs_n stays
  // high from time zero.
  sg13g2_mux2_1 u_frame_gate (
    .A0 (frames_enabled),
    .A1 (~spi_cs_n),
    .S  (frames_enabled),
    .X  (frame_active)
  );

  // Asynchronous clear of the frame logic, straight from rst_n in test mode.
  sg13g2_mux2_1 u_frame_rst_mux (
    .A0 (frame_active),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (frame_rst_n)
  );

  // FRAME LOGIC
  reg  [5:0]  bit_count;                  // rising edges in this frame, saturating
  reg  [14:0] shift_in;
  reg  [6:0]  frame_addr;
  reg         frame_read;
  reg  [15:0] shift_out;
  wire [7:0]  command;
  wire        command_done;
  wire        turnaround_done;
  wire        write_done;

  assign command         = {shift_in[6:0], spi_mosi};
  assign command_done    = (bit_count == 6'd7);
  assign turnaround_done = (bit_count == 6'd15) & frame_read;
  assign write_done      = (bit_count == 6'd23) & ~frame_read;

  always @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count  <= 6'd0;
      shift_in   <= 15'd0;
      frame_addr <= 7'd0;
      frame_read <= 1'b0;
      shift_out  <= 16'd0;
    end else begin
      if (bit_count != 6'd32)
        bit_count <= bit_count + 6'd1;
      shift_in <= {shift_in[13:0], spi_mosi};

      if (command_done) begin
        frame_addr <= command[6:0];
        frame_read <= command[7];
      end

      // rd_data has been held stable since the request at edge 8
      if (turnaround_done)
        shift_out <= rd_data;
      else
        shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // HELD REQUESTS
  // Reset by rst_n alone, so that raising spi_cs_n never disturbs a
  // request that clk has not taken yet.
  reg        write_toggle;
  reg        read_toggle;
  reg [6:0]  write_addr_held;
  reg [15:0] write_data_held;
  reg [6:0]  read_addr_held;

  always @(posedge spi_sclk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle    <= 1'b0;
      read_toggle     <= 1'b0;
      write_addr_held <= 7'd0;
      write_data_held <= 16'd0;
      read_addr_held  <= 7'd0;
    end else begin
      if (command_done && command[7]) begin
        read_addr_held <= command[6:0];
        read_toggle    <= ~read_toggle;
      end
      if (write_done) begin
        write_addr_held <= frame_addr;
        write_data_held <= {shift_in, spi_mosi};
        write_toggle    <= ~write_toggle;
      end
    end
  end

  // CROSSINGS TO CLK
  wire write_toggle_sync;
  wire read_toggle_sync;
  reg  write_toggle_seen;
  reg  read_toggle_seen;

  sync_bit u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_toggle_sync)
  );

  sync_bit u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_toggle_sync)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_toggle_seen <= 1'b0;
      read_toggle_seen  <= 1'b0;
      wr_valid          <= 1'b0;
      wr_addr           <= 7'd0;
      wr_data           <= 16'd0;
      rd_req            <= 1'b0;
      rd_addr           <= 7'd0;
    end else begin
      write_toggle_seen <= write_toggle_sync;
      read_toggle_seen  <= read_toggle_sync;
      wr_valid          <= write_toggle_sync ^ write_toggle_seen;
      rd_req            <= read_toggle_sync ^ read_toggle_seen;
      if (write_toggle_sync ^ write_toggle_seen) begin
        wr_addr <= write_addr_held;
        wr_data <= write_data_held;
      end
      if (read_toggle_sync ^ read_toggle_seen)
        rd_addr <= read_addr_held;
    end
  end

endmodule
