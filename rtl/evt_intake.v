// Event pad capture and the 16-entry asynchronous FIFO into the core clock.
module evt_intake (
  input  wire        evt_clk,
  input  wire        evt_rst_n,
  input  wire        evt_valid,
  input  wire [15:0] evt_data,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        intake_rst,
  input  wire        run,
  output reg         fifo_valid,
  output reg  [16:0] fifo_data,
  output reg         fifo_valid2,
  output reg  [16:0] fifo_data2,
  input  wire        fifo_pop,
  input  wire        fifo_pop2,
  output reg         fifo_overflow
);

  // ENTRY STORAGE
  reg [16:0] entry [0:15];

  // CORE SIDE READY
  reg evt_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      evt_ready <= 1'b0;
    else
      evt_ready <= run & ~intake_rst;
  end

  // EVENT SIDE
  wire       ready_sync;
  wire [4:0] read_gray_sync;
  reg        capture_run;
  reg        capture_valid;
  reg [15:0] capture_data;
  reg [4:0]  write_bin;
  reg [4:0]  write_gray;
  reg        overflow_seen;

  wire [4:0] write_bin_next = write_bin + 5'd1;
  wire       full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
  wire       write_entry = capture_run & ~full;

  sync_bit u_ready_sync (
    .clk   (evt_clk),
    .rst_n (evt_rst_n),
    .d     (evt_ready),
    .q     (ready_sync)
  );

  // Pad flops take evt_valid only once the core side is known to be out of
  // reset, so a late core clock never leaves stale events in the FIFO.
  always @(posedge evt_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      capture_run   <= 1'b0;
      capture_valid <= 1'b0;
      capture_data  <= 16'd0;
    end else begin
      capture_run   <= ready_sync;
      capture_valid <= evt_valid & ready_sync;
      capture_data  <= evt_data;
    end
  end

  always @(posedge evt_clk or negedge evt_rst_n) begin
    if (!evt_rst_n) begin
      write_bin     <= 5'd0;
      write_gray    <= 5'd0;
      overflow_seen <= 1'b0;
    end else if (capture_run) begin
      if (full) begin
        overflow_seen <= 1'b1;
      end else begin
        write_bin  <= write_bin_next;
        write_gray <= write_bin_next ^ {1'b0, write_bin_next[4:1]};
      end
    end
  end

  always @(posedge evt_clk) begin
    if (write_entry)
      entry[write_bin[3:0]] <= {capture_valid, capture_data};
  end

  // POINTER CROSSINGS
  wire [4:0] write_gray_sync;
  reg  [4:0] read_bin;
  reg  [4:0] read_gray;

  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_pointer_sync
      sync_bit u_write_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray[i]),
        .q     (write_gray_sync[i])
      );
      sync_bit u_read_sync (
        .clk   (evt_clk),
        .rst_n (evt_rst_n),
        .d     (read_gray[i]),
        .q     (read_gray_sync[i])
      );
    end
  endgenerate

  // CORE SIDE READ
  // Two output flops hold the first two entries, and up to two leave a
  // cycle (fifo_pop2 takes the second with the first).
  reg  [4:0] write_bin_sync;

  always @(*) begin
    write_bin_sync[4] = write_gray_sync[4];
    write_bin_sync[3] = write_bin_sync[4] ^ write_gray_sync[3];
    write_bin_sync[2] = write_bin_sync[3] ^ write_gray_sync[2];
    write_bin_sync[1] = write_bin_sync[2] ^ write_gray_sync[1];
    write_bin_sync[0] = write_bin_sync[1] ^ write_gray_sync[0];
  end

  wire [4:0]  stored = write_bin_sync - read_bin;
  wire        stored_one = (stored != 5'd0);
  wire        stored_two = (stored[4:1] != 4'd0);
  wire [4:0]  read_bin_one = read_bin + 5'd1;
  wire [4:0]  read_bin_two = read_bin + 5'd2;
  wire [16:0] entry_first = entry[read_bin[3:0]];
  wire [16:0] entry_second = entry[read_bin_one[3:0]];
  wire        keep_first = fifo_valid & ~fifo_pop;
  wire        keep_second = fifo_valid2 & ~fifo_pop2;

  // refill from the entry store
  reg         load_one;
  reg         load_two;

  always @(*) begin
    load_one = 1'b0;
    load_two = 1'b0;
    if (keep_first) begin
      load_one = ~fifo_valid2 & stored_one;
    end else if (keep_second) begin
      load_one = stored_one;
    end else begin
      load_two = stored_two;
      load_one = stored_one & ~stored_two;
    end
  end

  wire [4:0] read_bin_next = load_two ? read_bin_two : read_bin_one;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin    <= 5'd0;
      read_gray   <= 5'd0;
      fifo_valid  <= 1'b0;
      fifo_valid2 <= 1'b0;
    end else if (intake_rst) begin
      read_bin    <= 5'd0;
      read_gray   <= 5'd0;
      fifo_valid  <= 1'b0;
      fifo_valid2 <= 1'b0;
    end else begin
      if (load_one | load_two) begin
        read_bin  <= read_bin_next;
        read_gray <= read_bin_next ^ {1'b0, read_bin_next[4:1]};
      end
      if (keep_first) begin
        fifo_valid2 <= fifo_valid2 | load_one;
      end else if (keep_second) begin
        fifo_valid  <= 1'b1;
        fifo_valid2 <= load_one;
      end else begin
        fifo_valid  <= load_one | load_two;
        fifo_valid2 <= load_two;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data  <= 17'd0;
      fifo_data2 <= 17'd0;
    end else if (keep_first) begin
      if (load_one)
        fifo_data2 <= entry_first;
    end else if (keep_second) begin
      fifo_data <= fifo_data2;
      if (load_one)
        fifo_data2 <= entry_first;
    end else begin
      if (load_one | load_two)
        fifo_data <= entry_first;
      if (load_two)
        fifo_data2 <= entry_second;
    end
  end

  // OVERFLOW PULSE
  // The event side keeps a sticky flag until its reset, so the core side
  // sees one rising edge per reset period however many entries are lost.
  wire overflow_sync;
  reg  overflow_last;

  sync_bit u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_seen),
    .q     (overflow_sync)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_last <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      overflow_last <= overflow_sync;
      fifo_overflow <= overflow_sync & ~overflow_last & ~intake_rst;
    end
  end

endmodule
