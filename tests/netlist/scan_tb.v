// Scan shift through the eight chains of the ppmrx_chip netlist, pads to pads.
`timescale 1ns/1ps
module scan_tb;

  // chains.vh is written by scan_sim.py from the chain report: MAX_LENGTH,
  // chain_length() and the chain_state wires, which show the Q of each
  // chain's flops in stitch order, first flop in bit 0.
  localparam CHAINS = 8;
  localparam real PERIOD = 40.0;              // 25 MHz shift clock

  reg         clk = 1'b0;
  reg  [15:0] evt_data = 16'd0;
  reg         rst_n = 1'b1;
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
    .evt_valid (1'b0),
    .evt_data  (evt_data),
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_frame (out_frame),
    .out_data  (out_data),
    .spi_sclk  (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .lock      (lock),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  `include "chains.vh"

  always #(PERIOD / 2.0) clk = ~clk;

  // CHAIN MODEL
  // A shift register of each chain's length, loaded from the same pad bit.
  reg [MAX_LENGTH-1:0] model [0:CHAINS-1];
  reg [MAX_LENGTH-1:0] mask  [0:CHAINS-1];
  integer chain;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mask[chain]  = ({MAX_LENGTH{1'b1}} >> (MAX_LENGTH - chain_length(chain)));
      model[chain] = {MAX_LENGTH{1'bx}} & mask[chain];
    end
  end

  always @(posedge clk) begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      model[chain] <= ((model[chain] << 1) | evt_data[chain]) & mask[chain];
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
            $display("MISMATCH chain %0d after shift %0d: first wrong flop %0d, scan out %b expected %b",
                     c, shifts, first_wrong, out_data[c], expected_out);
          mismatches[c] = mismatches[c] + 1;
        end
        if (one_sent >= 0 && measured[c] < 0 && out_data[c] === 1'b1)
          measured[c] = shifts - one_sent;
      end
    end
  endtask

  task shift(input [CHAINS-1:0] bits);
    begin
      @(posedge clk);
      shifts = shifts + 1;
      @(negedge clk);
      compare;
      evt_data[CHAINS-1:0] = bits;
    end
  endtask

  // SEQUENCE
  // Flush zeros, send a single one (its arrival gives each chain's length),
  // then 0011 repeated through twice the longest chain.
  integer step;
  integer failed;

  initial begin
    @(negedge clk);
    for (step = 0; step < MAX_LENGTH + 8; step = step + 1)
      shift({CHAINS{1'b0}});
    evt_data[CHAINS-1:0] = {CHAINS{1'b1}};
    one_sent = shifts;
    for (step = 0; step < MAX_LENGTH + 8; step = step + 1)
      shift({CHAINS{1'b0}});
    for (step = 0; step < 2 * MAX_LENGTH + 8; step = step + 1)
      shift({CHAINS{step[1]}});

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("CHAIN %0d length %0d measured %0d mismatches %0d",
               chain, chain_length(chain), measured[chain], mismatches[chain]);
      if (measured[chain] != chain_length(chain) || mismatches[chain] != 0)
        failed = failed + 1;
    end
    $display("SHIFTS %0d", shifts);
    if (failed == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d chains", failed);
    $finish;
  end

endmodule
