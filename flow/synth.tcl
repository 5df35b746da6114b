yosys -import
source flow/setup.tcl

# READ
foreach lib [corner_libs slow] {
  read_liberty -lib $lib
}
read_slang --top $design_top --keep-hierarchy --ignore-assertions {*}[rtl_files]
hierarchy -check -top $design_top

# HIERARCHY
# Units keep their modules through mapping. Wrapper modules are flattened
# into their parents so their cells count with the unit that uses them.
foreach module [tee -q -s result.string select -list-mod =A:top %n =* %i A:blackbox %d] {
  set keep 1
  foreach pattern $synth_flatten_modules {
    if {[string match $pattern $module] || [string match "${pattern}\$*" $module]} { set keep 0 }
  }
  if {$keep} { setattr -mod -set keep_hierarchy 1 $module }
}

# REGISTER COPIES
# A register named *_copy repeats another one near its loads, so it must
# not be merged back into it.
yosys proc
setattr -set keep 1 w:*_copy %ci1 {t:$*dff*} %i

synth -top $design_top -flatten -run :fine
synth -top $design_top -run fine:check
opt -purge

# FLIP-FLOPS
# Registers keep their RTL names, which the scan and equivalence steps read.
splitnets
yosys rename -wire {t:$_*DFF*}
set cell_lib [lindex [corner_libs slow] 0]
set dont_use {}
foreach cell $dont_use_cells { lappend dont_use -dont_use $cell }
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# LOGIC
set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $abc_script -liberty $cell_lib {*}$dont_use -constr $constraint_file -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# REPORTS
tee -q -o $report_dir/synth_stat.txt stat -liberty $cell_lib -top $design_top
tee -q -o $report_dir/synth_stat.json stat -json -liberty $cell_lib -top $design_top

# NETLIST
# Mapped cells get public names before flattening, so every cell keeps the
# path of its unit (u_core.u_slot_binner._123_).
yosys rename -enumerate t:*
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -q -o $report_dir/synth_check.txt check -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
