# Sourced by the mode files after they set sdc_mode (func, bist, shift, capture,
# or flow and flow_test for the layout flow, which leave scan_en free so that
# its net is buffered and both shift and capture paths are repaired).
set test_clocking [expr {$sdc_mode in {shift capture flow_test}}]

# CORE CLOCK
if {$test_clocking} {
  create_clock -name clk -period 40.0 [get_ports clk]
} else {
  create_clock -name clk -period 8.47 [get_ports clk]
}

# OUTPUT CLOCK
# The divider flop's own output cannot carry a generated clock through clock
# tree synthesis, so the divided clock is defined on the buffer behind it.
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 \
  [get_pins {u_core.u_output_port.u_out_clk_buf/X}]
# The same clock as forwarded on the out_clk pad. The host's budgets count
# from this pin.
create_generated_clock -name out_clk_pin -source [get_pins {u_core.u_output_port.u_out_clk_buf/X}] \
  -divide_by 1 [get_ports out_clk]

# EVENT AND SPI CLOCKS
# In test mode clock_mux replaces both with clk, so they exist only in the
# functional modes.
if {!$test_clocking} {
  create_clock -name evt_clk -period 10.0 [get_ports evt_clk]
  create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE PINS
switch $sdc_mode {
  flow {
    # Layout flow: functional clocking, tied low on the board.
    set_case_analysis 0 [get_ports test_mode]
  }
  flow_test {
    # Layout flow in test mode: all domains on clk, pads carry the chains.
    set_case_analysis 1 [get_ports test_mode]
  }
  func -
  bist {
    # Functional use: test_mode is tied low on the board.
    set_case_analysis 0 [get_ports test_mode]
    # Functional use: scan_en is tied low on the board.
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift: all domains on clk, pads carry the chains.
    set_case_analysis 1 [get_ports test_mode]
    # Scan shift: scan flops take the chain input.
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # Scan capture: all domains on clk, pads carry the chains.
    set_case_analysis 1 [get_ports test_mode]
    # Scan capture: scan flops take functional data.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# CLOCK MUXES
# The deselected input of each clock_mux is cut as well, because the
# multiple-clock check of check_setup does not follow case analysis.
set clock_muxes [get_cells {u_core.u_evt_clk_mux.u_mux u_core.u_spi_clk_mux.u_mux u_core.u_output_port.u_out_clk_mux.u_mux}]
if {$test_clocking} {
  # Test mode selects clk (A1), so the functional clocks on A0 stop here.
  set_disable_timing -from A0 -to X $clock_muxes
} else {
  # Functional modes select A0, so clk on the test input stops here.
  set_disable_timing -from A1 -to X $clock_muxes
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The analog pad's views give one delay at every corner, so the reserved
# pads take the derate for cells with a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_cells u_pad_*_reserved*]
# Late side of the same
set_timing_derate -late 1.10 -cell_delay [get_cells u_pad_*_reserved*]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

if {!$test_clocking} {
  # EVENT BUS
  set event_inputs [get_ports {evt_valid evt_data[*]}]
  set_input_delay -clock evt_clk -max 5.0 $event_inputs
  set_input_delay -clock evt_clk -min 0.0 $event_inputs

  # OUTPUT PORT, AGAINST THE FORWARDED CLOCK
  set byte_outputs [get_ports {out_valid out_frame out_data[*]}]
  set_output_delay -clock out_clk_pin -max 8.0 $byte_outputs
  set_output_delay -clock out_clk_pin -min 0.0 $byte_outputs

  # SPI
  set spi_inputs [get_ports {spi_cs_n spi_mosi}]
  set_input_delay -clock spi_sclk -max 22.0 $spi_inputs
  set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
  set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
} else {
  # TESTER
  set tester_inputs [get_ports {evt_valid evt_data[*] spi_cs_n spi_mosi scan_en}]
  set_input_delay -clock clk -max 10.0 $tester_inputs
  set_input_delay -clock clk -min 0.0 $tester_inputs
  set tester_outputs [get_ports {out_valid out_frame out_data[*] spi_miso}]
  set_output_delay -clock clk -max 10.0 $tester_outputs
  set_output_delay -clock clk -min 0.0 $tester_outputs
}

# ASYNCHRONOUS PINS
# rst_n asserts asynchronously and is released through a reset_sync in each
# domain, or drives the resets directly in test mode. It is bounded instead
# of budgeted.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# No hold relation exists to an asynchronous source.
set_false_path -hold -from [get_ports rst_n]

# irq and lock are levels that the host reads at any time, with no clock
# from the die, so they are bounded like a crossing.
set_max_delay -ignore_clock_latency 8.0 -to [get_ports {irq lock}]
# No hold relation exists at an unclocked receiver.
set_false_path -hold -to [get_ports {irq lock}]

# RESET AT THE PINS
# out_valid, lock, irq and spi_miso pass an AND with rst_n at the chip top,
# and the Seafloor-PPMRX interface (section Resets) has them low within 8 ns
# of the rst_n fall. The bound ends at the bond pads beside the ports,
# because at the out_valid and spi_miso ports the host's output budget
# would be taken from it. OpenSTA warns that a bond pad pin is no endpoint
# (STA-1551) and ends the bounded paths there all the same. The pad ring
# places the bond pads, so the flow's first stages have none and take no
# bound here.
set reset_pads [get_pins -quiet {u_pad_n15_out_valid/pad u_pad_e14_lock/pad u_pad_e12_irq/pad u_pad_e11_spi_miso/pad}]
set reset_bond_pads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $reset_pads] -filter "direction == input"]
if {[llength $reset_bond_pads]} {
  set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n] -to $reset_bond_pads
}
# The same paths at the ports, bounded at the bond pads above
set_false_path -setup -from [get_ports rst_n] -to [get_ports {out_valid spi_miso}]

# CROSSINGS
if {!$test_clocking} {
  # Event FIFO: Gray pointers and FIFO words from evt_clk, the read pointer
  # and the ready level back from clk, each through sync_bit.
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks evt_clk] -to [get_clocks clk]
  # Hold has no meaning between unrelated clocks.
  set_false_path -hold -from [get_clocks evt_clk] -to [get_clocks clk]
  # Read pointer and ready level back to the event side.
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks evt_clk]
  # Hold has no meaning between unrelated clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks evt_clk]

  # SPI: the write toggle with its held data and the read request cross to
  # clk through sync_bit.
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks spi_sclk] -to [get_clocks clk]
  # Hold has no meaning between unrelated clocks.
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
  # Read data is held stable from the request to the end of the turnaround
  # byte.
  set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks spi_sclk]
  # Hold has no meaning between unrelated clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
}
