source flow/setup.tcl

set database $build_dir/cts.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set output $build_dir/physical/bad_clock.odb
if {[info exists ::env(BAD_DB)]} { set output $::env(BAD_DB) }
read_db $database
set block [ord::get_db_block]

# REGISTER ON THE HUB TAP
# One register of the free tree is clocked from the tap at the top of the
# tree, some ten levels ahead of its own leaf.
set tap_net [$block findNet clknet_hub_tap]
if {$tap_net eq "NULL"} { error "no clknet_hub_tap in $database" }
set moved ""
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set leaf_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $tap_net
  set moved [$inst getName]
  break
}
if {$moved eq ""} { error "no register on a clock buffer" }

# MACRO PIN ON A LEAF
# The macro's A_CLK goes to that register's old leaf, so it arrives with the
# registers instead of ahead of them.
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm A_CLK] ne "NULL"} {
    set macro $inst
    break
  }
}
if {$macro eq ""} { error "no macro with A_CLK" }
set macro_pin [$macro findITerm A_CLK]
$macro_pin disconnect
$macro_pin connect $leaf_net

file mkdir [file dirname $output]
write_db $output
puts "bad_clock: $moved/CLK on [$tap_net getName], [$macro getName]/A_CLK on [$leaf_net getName], written to $output"
