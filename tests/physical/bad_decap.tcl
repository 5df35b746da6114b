source flow/setup.tcl

set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set output $build_dir/physical/bad_decap.odb
if {[info exists ::env(BAD_DB)]} { set output $::env(BAD_DB) }
read_db $database
set block [ord::get_db_block]

# TEN DECAPS REMOVED
set decaps {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} { lappend decaps [list [$inst getName] $inst] }
}
set removed {}
foreach entry [lrange [lsort -index 0 $decaps] 0 9] {
  lappend removed [lindex $entry 0]
  odb::dbInst_destroy [lindex $entry 1]
}

file mkdir [file dirname $output]
write_db $output
puts "bad_decap: [llength $removed] decaps removed ([lrange $removed 0 2] ...), written to $output"
