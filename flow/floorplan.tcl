source flow/setup.tcl
set_thread_count $flow_threads

# NETLIST
read_physical
read_timing
read_verilog $build_dir/synth.v
link_design $design_top

# TIE CELLS
# Synthesis leaves one tie cell of each kind. Each load gets its own nearby.
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5 [get_lib_pins */sg13g2_tiehi/L_HI]

# ABC BUFFERS
# Synthesis leaves a buffer tree that the placer sizes better itself. Only
# the generated ones (_N_) go. Buffers named in RTL carry clocks and scan.
set abc_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [regexp {(^|\.)_\d+_$} [$inst getName]]} {
    lappend abc_buffers [$inst getName]
  }
}
# An empty list would remove every buffer.
if {[llength $abc_buffers]} {
  remove_buffers {*}$abc_buffers
}

# DIE AND CORE
set io_offset   [expr {$io_sealring + $io_bondpad}]
set core_inset  [expr {$io_offset + $io_length + $core_margin}]
set core_far    [expr {$die_size - $core_inset}]
initialize_floorplan -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_inset $core_inset $core_far $core_far] -site CoreSite

# TRACKS
# Metal1 to Metal5 on the site grid (0.48 um) across and the row grid
# (0.42 um) along, so pins and tracks line up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# EMPTY CORNER
# The southeast third of the die each way holds no cell, row or wire, so a
# later analog block can be placed there. Rows through it are shortened to
# end at its west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner_x [expr {round($die_size * (1.0 - $empty_corner_frac) * $dbu)}]
set corner_y [expr {round($die_size * $empty_corner_frac * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $corner_y || [$box xMax] <= $corner_x} continue
  set site [$row getSite]
  set sites [expr {($corner_x - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
set core [$block getCoreArea]
odb::dbBlockage_create $block $corner_x [$core yMin] [$core xMax] $corner_y

# Signal wires keep out of the corner as well. Pads in front of it reach
# the core through the margin between the core and the pad ring.
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $corner_x [$core yMin] [$core xMax] $corner_y
}

save_stage floorplan
