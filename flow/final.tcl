source flow/setup.tcl
# The hold ECO (flow/eco.tcl) is not in the chain: its first run stopped on
# DPL-0036 (run E1 in runs/), so the routed database is the final one.
load_stage route {slow}

# NET NAMES
# A spare tie cell and its net share a name in the database, which Verilog
# does not allow, so such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# SUPPLY PINS
# global_connect passes over dont_touch cells, which left the spare groups'
# supply pins on no net (run F3), so their flag is lifted around it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
connect_supplies
foreach inst $kept { $inst setDoNotTouch 1 }

# HAND-OFF DATABASE
# Database and DEF are written ahead of any extraction, which drops the
# router's patches.
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
save_stage final
