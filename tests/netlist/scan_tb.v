// Scan shift and capture through the eight chains of the ppmrx_chip netlist, pads to pads.
`timescale 1ns/1ps
module scan_tb;

  // chains.vh and capture.vh are written by scan_sim.py. chain_state shows
  // the Q of each chain's flops in stitch order, first flop in bit 0, and
  // load_state and capture_state use the same order.
  localparam CHAINS = 8;
  localparam real PERIOD = 40.0;              // 25 MHz shift clock

  reg         clk = 1'b0;
  reg  [15:0] evt_data = 16'd0;
  reg         evt_valid = 1'b0;
  reg         spi_sclk = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  reg         rst_n = 1'b0;
  reg         scan_en = 1'b1;
  reg         test_mode = 1'b1;
  wire        out_clk;
  wire        out_valid;
  wire        out_frame;
  wire [7:0]  out_data;
  wire        spi_miso;
  wire        irq;
  wire        lock;

  ppmrx_chip dut (
    .clk       (clk),
    .evt_clk   (1'b0),
    .evt_valid (evt_valid),
    .evt_data  (evt_data),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_frame (out_frame),
    .out_data  (out_data),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .lock      (lock),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  `include "chains.vh"

  reg [MAX_LENGTH-1:0] reset_state   [0:CHAINS-1];
  reg [MAX_LENGTH-1:0] load_state    [0:CHAINS-1];
  reg [MAX_LENGTH-1:0] capture_state [0:CHAINS-1];

  `include "capture.vh"

  // The clock starts after the reset, which leaves the flops without a
  // reset unknown and all others at 0, as reset_state gives them.
  reg clock_on = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk & clock_on;

  // CHAIN MODEL
  // A shift register of each chain's length, loaded from the same pad bit.
  // At the capture clock the model takes the reference capture instead.
  reg [MAX_LENGTH-1:0] model [0:CHAINS-1];
  reg [MAX_LENGTH-1:0] mask  [0:CHAINS-1];
  reg                  capturing = 1'b0;
  integer chain;

  // The head latch of each chain holds the pad bit of the high phase from
  // the falling edge on, and is unknown until it has first been open.
  reg [CHAINS-1:0] held = {CHAINS{1'bx}};

  always @(negedge clk)
    held <= evt_data[CHAINS-1:0];

  always @(posedge clk) begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (capturing)
        model[chain] <= capture_state[chain] & mask[chain];
      else
        model[chain] <= ((model[chain] << 1) | held[chain]) & mask[chain];
  end

  // COMPARE
  // Every flop against the model and the pad against the model's last
  // stage, at the falling edge before the next bit is driven.
  integer mismatches [0:CHAINS-1];
  integer measured   [0:CHAINS-1];
  integer shifts = 0;
  integer one_sent = -1;
  integer bit_index;
  integer first_wrong;
  reg     expected_out;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches[chain] = 0;
      measured[chain]   = -1;
    end
  end

  task compare;
    integer c;
    begin
      for (c = 0; c < CHAINS; c = c + 1) begin
        expected_out = model[c][chain_length(c) - 1];
        if (chain_state[c] !== model[c] || out_data[c] !== expected_out) begin
          first_wrong = -1;
          for (bit_index = chain_length(c) - 1; bit_index >= 0; bit_index = bit_index - 1)
            if (chain_state[c][bit_index] !== model[c][bit_index])
              first_wrong = bit_index;
          if (mismatches[c] < 5)
            $display("MISMATCH chain %0d after shift %0d: first wrong flop %0d (%b, expected %b), scan out %b expected %b",
                     c, shifts, first_wrong, chain_state[c][first_wrong], model[c][first_wrong],
                     out_data[c], expected_out);
          mismatches[c] = mismatches[c] + 1;
        end
        if (one_sent >= 0 && measured[c] < 0 && out_data[c] === 1'b1)
          measured[c] = shifts - one_sent;
      end
    end
  endtask

  // The chain inputs change a quarter period after the rising edge, as the
  // tester drives them, and are held through the high phase: each chain
  // head takes its pad through a latch that is open while clk is high.
  task shift(input [CHAINS-1:0] bits);
    begin
      @(posedge clk);
      shifts = shifts + 1;
      #(PERIOD / 4.0);
      evt_data[CHAINS-1:0] = bits;
      @(negedge clk);
      compare;
    end
  endtask

  function [CHAINS-1:0] load_bits(input integer step);
    integer c;
    begin
      for (c = 0; c < CHAINS; c = c + 1)
        load_bits[c] = load_state[c][MAX_LENGTH - 1 - step];
    end
  endfunction

  // CAPTURE CHECK
  integer capture_wrong [0:CHAINS-1];
  integer reports = 0;

  task check_capture;
    integer c;
    begin
      for (c = 0; c < CHAINS; c = c + 1) begin
        capture_wrong[c] = 0;
        for (bit_index = 0; bit_index < chain_length(c); bit_index = bit_index + 1)
          if (chain_state[c][bit_index] !== capture_state[c][bit_index]) begin
            capture_wrong[c] = capture_wrong[c] + 1;
            if (reports < 10)
              $display("CAPTURE_WRONG chain %0d flop %0d got %b expected %b",
                       c, bit_index, chain_state[c][bit_index], capture_state[c][bit_index]);
            reports = reports + 1;
          end
        $display("CAPTURE chain %0d flops %0d mismatches %0d", c, chain_length(c), capture_wrong[c]);
      end
    end
  endtask

  // SEQUENCE
  // Reset, flush zeros, send a single one (its arrival gives each chain's
  // length), then 0011 repeated through twice the longest chain. Then a
  // random state is loaded, one capture clock is given with scan_en low,
  // and the capture is shifted out.
  integer step;
  integer failed;
  integer errors = 0;

  initial begin
    #100;
    rst_n = 1'b1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mask[chain]  = ({MAX_LENGTH{1'b1}} >> (MAX_LENGTH - chain_length(chain)));
      model[chain] = reset_state[chain] & mask[chain];
    end
    #(PERIOD / 2.0);
    clock_on = 1'b1;
    @(negedge clk);
    for (step = 0; step < MAX_LENGTH + 7; step = step + 1)
      shift({CHAINS{1'b0}});
    shift({CHAINS{1'b1}});
    one_sent = shifts;
    for (step = 0; step < MAX_LENGTH + 8; step = step + 1)
      shift({CHAINS{1'b0}});
    for (step = 0; step < 2 * MAX_LENGTH + 8; step = step + 1)
      shift({CHAINS{step[1]}});

    // Load
    shift(load_bits(0));
    for (step = 1; step < MAX_LENGTH; step = step + 1)
      shift(load_bits(step));

    // Capture inputs
    // They change within the tester's 10 ns after the last shift edge, as
    // the scan inputs do, so the event and SPI input latches take them
    // before clk falls.
    @(posedge clk);
    shifts = shifts + 1;
    #(PERIOD / 4.0);
    evt_data   = CAPTURE_EVT_DATA;
    evt_valid  = CAPTURE_EVT_VALID;
    spi_sclk   = CAPTURE_SPI_SCLK;
    spi_cs_n   = CAPTURE_SPI_CS_N;
    spi_mosi   = CAPTURE_SPI_MOSI;
    scan_en    = 1'b0;
    capturing  = 1'b1;
    hold_capture_inputs;
    @(negedge clk);
    compare;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (chain_state[chain] !== (load_state[chain] & mask[chain])) begin
        errors = errors + 1;
        $display("ERROR chain %0d does not hold the loaded state", chain);
      end

    // Capture
    @(posedge clk);
    #(PERIOD / 4.0);
    scan_en    = 1'b1;
    capturing  = 1'b0;
    free_capture_inputs;
    evt_data   = 16'd0;
    evt_valid  = 1'b0;
    spi_sclk   = 1'b0;
    spi_cs_n   = 1'b1;
    spi_mosi   = 1'b0;
    @(negedge clk);
    check_capture;
    compare;

    // Unload
    for (step = 0; step < MAX_LENGTH + 8; step = step + 1)
      shift({CHAINS{1'b0}});

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("CHAIN %0d length %0d measured %0d mismatches %0d",
               chain, chain_length(chain), measured[chain], mismatches[chain]);
      if (measured[chain] != chain_length(chain) || mismatches[chain] != 0 || capture_wrong[chain] != 0)
        failed = failed + 1;
    end
    $display("SHIFTS %0d", shifts);
    if (failed == 0 && errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failed);
    $finish;
  end

endmodule
