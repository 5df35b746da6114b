source flow/setup.tcl
load_stage eco {slow}

# NET NAMES
# A spare tie cell and its net share a name in the database, which Verilog
# does not allow, so such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

connect_supplies

# HAND-OFF DATABASE
# Database and DEF are written ahead of any extraction, which drops the
# router's patches.
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
save_stage final
