source flow/setup.tcl

set database $build_dir/final.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
set output $build_dir/physical/bad_reset_out.odb
if {[info exists ::env(BAD_DB)]} { set output $::env(BAD_DB) }
set bad_sdc $build_dir/physical/bad_reset_out.sdc
if {[info exists ::env(BAD_SDC)]} { set bad_sdc $::env(BAD_SDC) }
file mkdir [file dirname $output] [file dirname $bad_sdc]

# BOUND BELOW THE PATH
# The functional constraints with the rst_n bound at the bond pads cut to
# 2 ns, below the path at every corner.
set handle [open constraints/common.sdc]
set constraints [read $handle]
close $handle
set count [regsub {(set_max_delay -ignore_clock_latency )[0-9.]+( -from \[get_ports rst_n\] -to \$reset_bond_pads)} \
  $constraints {\12.0\2} constraints]
if {$count != 1} { error "no bound from rst_n to the bond pads in constraints/common.sdc" }
set handle [open $bad_sdc w]
puts $handle "set sdc_mode func"
puts $handle $constraints
close $handle

# OPEN GATE
# The irq pad's reset gate loses its rst_n input, so no path from rst_n
# passes it.
read_db $database
set gate [[ord::get_db_block] findInst u_reset_gate_irq]
if {$gate eq "NULL"} { error "no u_reset_gate_irq" }
set input [$gate findITerm B]
if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "u_reset_gate_irq has no connected B" }
$input disconnect
write_db $output
puts "bad_reset_out: bound of 2.0 ns in $bad_sdc, u_reset_gate_irq/B open in $output"
