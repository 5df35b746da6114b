# Release 2.0: the function of release 1.1 on new masks, with its core
# power recovered. Every limit and goal of the included file holds.
include = "signoff/ppmrx_chip.limits.toml"

# PEAK WORKLOAD
# Order 32, six iterations, full event rate in turbid, high-background
# water: the bench's workload run, in the functional mode at typical.
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

# CORE POWER ON THE WORKLOAD
# The pads' power is the board's 5 pF loads and is left out. Releases 1.0
# and 1.1: 62.8 mW of 91.6 mW. The bound is 10% below.
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 56.5
