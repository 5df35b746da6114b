include = "signoff/ppmrx_chip.limits.toml"
design = "design.json"
# The routing rule check ran past its time-out on a loaded machine (run R4).
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# PAD VIEWS
# The kit's pad Liberty, which also holds sg13g2_IOPadAnalog
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
# The kit's model with a fault hook, which the BIST run's plusargs use to
# plant faults in B0 and B1 (tb/sram_fault_model.py writes it; make models).
# With no such plusarg it behaves as the kit's model.
model = "build/models/sram_2p_512x32_fault.v"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SIMULATION
# The reserved analog pads' Liberty gives the pad pin the function of
# itself, which builds a loop once the pin is on a net.
[sim]
models = ["tb/pad_analog.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and their chains are inserted in layout; test_mode also switches the out_data pads to the chain ends"

# SCAN INPUT LATCHES
[[allow]]
what = "latch"
names = ["scan_in_latch_*"]
reason = "each chain head takes the evt_data pad through a latch open while clk is high, so that the tester's input, timed against clk at the pin, meets hold at the first flop; its input is gated by test_mode"

# TEST INPUT LATCHES
[[allow]]
what = "latch"
names = ["test_in_latch_*"]
reason = "in test mode the evt_valid, evt_data, spi_cs_n and spi_mosi pads reach their registers through a latch open while the registers' clock is high, so that the tester's input, timed against clk at the pin, meets hold behind the 4.3 ns test clock tree; a test_mode multiplexer takes the pad directly in functional use, and test_mode gates the latch input"

# OUTPUT PADS
[[timing.macro_pin]]
name = [
  "u_pad_n04_out_data0/pad", "u_pad_n05_out_data1/pad", "u_pad_n06_out_data2/pad", "u_pad_n08_out_data3/pad",
  "u_pad_n09_out_data4/pad", "u_pad_n11_out_data5/pad", "u_pad_n12_out_data6/pad", "u_pad_n14_out_data7/pad",
  "u_pad_n10_out_clk/pad", "u_pad_n15_out_valid/pad", "u_pad_n16_out_frame/pad",
  "u_pad_e11_spi_miso/pad", "u_pad_e12_irq/pad", "u_pad_e14_lock/pad",
]
reason = "the 5 pF board load is above the Liberty limit of the 16 mA output pad (2.2 pF), inside its delay tables"

# CROSSINGS
# Test modes first: with test_mode high every asynchronous reset comes
# straight from rst_n, which the tester holds during shift and capture.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode drives every asynchronous reset from rst_n, held static by the tester while clocks run"

[[crossing]]
scheme = "other"
from = ["u_core.u_clk_reset.rst_stage2"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "the SPI frame logic and held requests are cleared by the core reset and leave it before spi_sclk runs, which is only during frames; the frame logic also stays clear until spi_cs_n has been high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.evt_reset_request_n*"]
modes = ["func", "bist"]
reason = "chip reset and intake soft reset, released through reset_sync in clk and evt_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_evt_intake.g_pointer_sync[*].u_read_sync.d", "u_core.u_evt_intake.g_pointer_sync[*].u_write_sync.d"]
reason = "event FIFO Gray pointers, one bit changes a step; the pointer registers take the name of the synchronizer input that they drive"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_evt_intake.entry*"]
reason = "FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_evt_intake.evt_ready*", "u_core.u_evt_intake.overflow_seen*"]
reason = "ready and overflow levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.u_write_sync.d", "u_core.u_spi_slave.read_toggle*"]
reason = "SPI write and read request toggles; the write toggle register takes the name of its synchronizer input"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.write_addr_held*", "u_core.u_spi_slave.write_data_held*", "u_core.u_spi_slave.read_addr_held*"]
reason = "request data held from its toggle until the next frame, sampled when the synchronized toggle changes"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.rd_data*"]
reason = "read handshake: read data is loaded within 8 clk cycles of the synchronized request and held until the turnaround byte ends, when spi_sclk takes it"

# POWER
[power]
workload = "test=workload"
# Feed points on the straps of the ten core supply pads, at the pad end,
# on a finger of each strap, as flow/power_sources.tcl prints them
sources.VDD = [["TopMetal2", 300.0, 1229.0], ["TopMetal2", 690.0, 300.0], ["TopMetal2", 1429.0, 300.0],
               ["TopMetal2", 625.0, 2411.0], ["TopMetal2", 2411.0, 1106.0]]
sources.VSS = [["TopMetal2", 320.0, 1503.0], ["TopMetal1", 545.0, 320.0], ["TopMetal1", 1130.0, 320.0],
               ["TopMetal1", 750.0, 2391.0], ["TopMetal2", 2391.0, 1362.0]]
