kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling, twice the planned 32,000; the planned size is set by LANES

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.6              # 24 mV (2%) at 1.25 times the workload power is 1.6% at the workload power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0             # crossings and asynchronous pins, under one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["out_clk"]
modes = ["func", "bist"]
period_ns = 16.94
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["out_clk"]
modes = ["shift", "capture"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["evt_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# PORTS, PIN TIMING AT THE PADS
[[timing.port]]
name = ["evt_data", "evt_valid"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]                # against the forwarded out_clk
name = ["out_data", "out_valid", "out_frame"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff = 5000.0

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 22.0]
load_ff = 5000.0

[[timing.port]]                # tester, against clk at 40 ns
name = ["evt_data", "evt_valid", "spi_cs_n", "spi_mosi", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["out_data", "out_valid", "out_frame", "spi_miso"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff = 5000.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000.0

# THROUGHPUT AT ORDER 32, 20 NS SLOTS, LANES = 16
[[goal]]
figure = "bench_iteration_cycles"
max = 4000

[[goal]]
figure = "bench_codeword_cycles"
max = 30963

[[goal]]
figure = "bench_iterations"
min = 6

# OUTLINE AT RTL FREEZE
# Standard cells take 52% of the area that macros, halos and the empty
# southeast corner leave. Release 1.2's 1,119,120 um2 of cells (layout R21)
# need 2,152,154 um2 of it, which gives a die edge of 2,706.3 um
# (7,323,800 um2); solved by the free rows, the edge is 2,710.6 um
# (7,347,400 um2). At that cell area every die in the band is filled to
# within a point of 52% by either measure, and the band allows for the
# placement grid and for the cells that a new outline adds or removes.
[[goal]]
figure = "die_area_um2"
min = 7290000
max = 7385000
