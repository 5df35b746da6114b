source flow/setup.tcl
load_stage eco_out {slow}

# NET NAMES
# A spare tie cell and its net share a name in the database, which Verilog
# does not allow, so such nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# RESERVED PADS
# The three reserved analog pads have no port yet, so their pad pins and
# bond pads were on no net, and LVS saw each bond pad shorted to an
# unconnected pin (run F4). A net of their own joins the two.
foreach inst [$block getInsts] {
  if {![string match u_pad_*_reserved* [$inst getName]]} continue
  set pad_pin [$inst findITerm pad]
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {[$pad_pin getNet] ne "NULL" || $bond eq "NULL"} continue
  set net [odb::dbNet_create $block [$inst getName]_bond]
  $pad_pin connect $net
  [$bond findITerm pad] connect $net
  # Special, as a supply net is: the bond pad has no timing view, and
  # on a signal net it would need one (run R4).
  $net setSpecial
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

# EMPTY SPECIAL WIRES
# A special wire with no shape is written to the DEF as a bare "+ ROUTED",
# which KLayout's reader refuses (run R6: the supply pad straps of the east
# VSS pad all fell inside the gaps kept around pdngen's own connection).
set empty 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    if {[llength [$swire getWires]] == 0} {
      odb::dbSWire_destroy $swire
      incr empty
    }
  }
}
utl::info FLW 97 "$empty empty special wires removed"

# HAND-OFF DATABASE
# Database and DEF are written ahead of any extraction, which drops the
# router's patches.
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
save_stage final
