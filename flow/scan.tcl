source flow/setup.tcl
load_stage macros {slow}

# SCAN FLOPS
# The kit's scan flops replace every flop here, ahead of the power grid
# (scan_replace fails on this kit once the grid exists). Chains are stitched
# by location after global placement.
set_dft_config -max_chains $scan_chain_count -clock_mixing clock_mix
scan_replace

# SCAN ENABLE
# Every scan flop shifts while the scan_en pad is high. The chain inputs
# stay open until stitching. The SPI frame enable (sg13g2_sdfbbp_1, set by
# spi_cs_n) stays off the chains, since a high spi_cs_n holds it set.
set block [ord::get_db_block]
set enable_net [$block findNet scan_en_core]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $enable_net
  incr scan_flops
}
utl::info FLW 10 "$scan_flops scan flops on scan_en"

save_stage scan
