// Event pad capture and the 32-entry asynchronous FIFO into the core clock.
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
  reg [16:0] entry [0:31];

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
  wire [5:0] read_gray_sync;
  reg        capture_run;
  reg        capture_valid;
  reg [15:0] capture_data;
  reg [5:0]  write_bin;
  reg [5:0]  write_gray;
  reg        overflow_seen;

  wire [5:0] write_bin_next = write_bin + 6'd1;
  wire       full = (write_gray == {~read_gray_sync[5:4], read_gray_sync[3:0]});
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
      write_bin     <= 6'd0;
      write_gray    <= 6'd0;
      overflow_seen <= 1'b0;
    end else if (capture_run) begin
      if (full) begin
        overflow_seen <= 1'b1;
      end else begin
        write_bin  <= write_bin_next;
        write_gray <= write_bin_next ^ {1'b0, write_bin_next[5:1]};
      end
    end
  end

  always @(posedge evt_clk) begin
    if (write_entry)
      entry[write_bin[4:0]] <= {capture_valid, capture_data};
  end

  // POINTER CROSSINGS
  wire [5:0] write_gray_sync;
  reg  [5:0] read_bin;
  reg  [5:0] read_gray;

  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_pointer_sync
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
  // Four queue flops hold the oldest entries (fifo_data and fifo_data2 are
  // the first two). The refill depends on the registered fill only, and the
  // pops select among three shifted copies at the end, so the pop inputs
  // reach neither the read pointer nor the entry store.
  reg  [5:0]  write_bin_sync;

  always @(*) begin
    write_bin_sync[5] = write_gray_sync[5];
    write_bin_sync[4] = write_bin_sync[5] ^ write_gray_sync[4];
    write_bin_sync[3] = write_bin_sync[4] ^ write_gray_sync[3];
    write_bin_sync[2] = write_bin_sync[3] ^ write_gray_sync[2];
    write_bin_sync[1] = write_bin_sync[2] ^ write_gray_sync[1];
    write_bin_sync[0] = write_bin_sync[1] ^ write_gray_sync[0];
  end

  reg  [2:0]  fill;                 // entries in the queue
  reg  [16:0] queue_data2;
  reg  [16:0] queue_data3;

  wire [5:0]  stored = write_bin_sync - read_bin;
  wire        stored_one = (stored != 6'd0);
  wire        stored_two = (stored[5:1] != 5'd0);
  // The two oldest entries always lie in different halves (even and odd
  // addresses), so each half needs one 16-way read.
  wire [3:0]  even_address = read_bin[4:1] + {3'd0, read_bin[0]};
  wire [16:0] even_entry = entry[{even_address, 1'b0}];
  wire [16:0] odd_entry = entry[{read_bin[4:1], 1'b1}];
  wire [16:0] entry_first = read_bin[0] ? odd_entry : even_entry;
  wire [16:0] entry_second = read_bin[0] ? even_entry : odd_entry;

  // refill from the entry store
  wire        load_two = stored_two & ~fill[2] & ~(fill[1] & fill[0]);
  wire        load_one = stored_one & ~fill[2] & ~load_two;
  wire [1:0]  loads = {load_two, load_one};
  wire [5:0]  read_bin_next = read_bin + {4'd0, loads};

  // queue with the new entries behind the old ones
  reg  [16:0] merged [0:5];
  integer j;

  always @(*) begin
    merged[0] = fifo_data;
    merged[1] = fifo_data2;
    merged[2] = queue_data2;
    merged[3] = queue_data3;
    merged[4] = entry_second;
    merged[5] = entry_second;
    for (j = 0; j < 4; j = j + 1) begin
      if (fill == j)
        merged[j] = entry_first;
      else if (fill == j - 1)
        merged[j] = entry_second;
    end
    if (fill == 3'd4)
      merged[4] = entry_first;
  end

  // pops
  wire [1:0]  pops = fifo_pop2 ? 2'd2 : {1'b0, fifo_pop};
  wire [2:0]  fill_loaded = fill + {1'b0, loads};
  wire [2:0]  fill_next = fill_loaded - {1'b0, pops};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin    <= 6'd0;
      read_gray   <= 6'd0;
      fill        <= 3'd0;
      fifo_valid  <= 1'b0;
      fifo_valid2 <= 1'b0;
    end else if (intake_rst) begin
      read_bin    <= 6'd0;
      read_gray   <= 6'd0;
      fill        <= 3'd0;
      fifo_valid  <= 1'b0;
      fifo_valid2 <= 1'b0;
    end else begin
      read_bin    <= read_bin_next;
      read_gray   <= read_bin_next ^ {1'b0, read_bin_next[5:1]};
      fill        <= fill_next;
      fifo_valid  <= (fill_next != 3'd0);
      fifo_valid2 <= fill_next[2] | fill_next[1];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data   <= 17'd0;
      fifo_data2  <= 17'd0;
      queue_data2 <= 17'd0;
      queue_data3 <= 17'd0;
    end else begin
      case (pops)
        2'd0: begin
          fifo_data   <= merged[0];
          fifo_data2  <= merged[1];
          queue_data2 <= merged[2];
          queue_data3 <= merged[3];
        end
        2'd1: begin
          fifo_data   <= merged[1];
          fifo_data2  <= merged[2];
          queue_data2 <= merged[3];
          queue_data3 <= merged[4];
        end
        default: begin
          fifo_data   <= merged[2];
          fifo_data2  <= merged[3];
          queue_data2 <= merged[4];
          queue_data3 <= merged[5];
        end
      endcase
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
