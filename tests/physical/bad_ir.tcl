source flow/setup.tcl

set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set output $build_dir/physical/bad_ir.odb
if {[info exists ::env(BAD_DB)]} { set output $::env(BAD_DB) }
read_db $database

# TEN TIMES THE RESISTANCE
# Every metal and via of the technology, as if each supply wire were a
# tenth as wide, so the drop grows tenfold.
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    $layer setResistance [expr {10.0 * [$layer getResistance]}]
  }
}

file mkdir [file dirname $output]
write_db $output
puts "bad_ir: layer resistances times 10, written to $output"
