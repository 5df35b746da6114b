source flow/setup.tcl

set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set output $build_dir/physical/bad_util.odb
if {[info exists ::env(BAD_DB)]} { set output $::env(BAD_DB) }
read_db $database
set block [ord::get_db_block]

# CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

# TENTH MORE CELL AREA
# Unplaced scan flops, which lift any figure inside the accepted band above it
set flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set flop_area [expr {double([$flop getWidth]) * [$flop getHeight]}]
set count [expr {int(ceil(0.10 * $cell_area / $flop_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $flop bad_util_$i
}

file mkdir [file dirname $output]
write_db $output
puts "bad_util: $count flops added, written to $output"
