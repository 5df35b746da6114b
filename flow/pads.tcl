source flow/setup.tcl
load_stage floorplan {slow}

# SUPPLY NETS
# Connected before the ring is abutted, so its segments join these nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# IO SITES
set io_offset [expr {$io_sealring + $io_bondpad}]
make_fake_io_site -name IOLibSite -width 1 -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# SIGNAL AND SUPPLY PADS
# Pads are found by their instance names, u_pad_<edge><position>_*, and are
# spread evenly along their edge in name order: north and south from west to
# east, east and west from south to north.
set row_start  [expr {$io_offset + $io_length}]
set row_length [expr {$die_size - 2 * $row_start}]
foreach {edge row} {n IO_NORTH e IO_EAST s IO_SOUTH w IO_WEST} {
  set pads {}
  foreach cell [get_cells u_pad_${edge}*] { lappend pads [get_full_name $cell] }
  set pads [lsort $pads]
  set pitch [expr {$row_length / [llength $pads]}]
  set position 0
  foreach pad $pads {
    set width [[[[ord::get_db_block] findInst $pad] getMaster] getWidth]
    set width [expr {$width / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set location [expr {round($row_start + ($position + 0.5) * $pitch - $width / 2.0)}]
    place_pad -row $row -location $location $pad
    incr position
  }
}

# CORNERS, FILLERS, BOND PADS
place_corners $io_corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment
place_bondpad -bond $io_bondpad_cell u_pad_* -offset [list 5.0 [expr {-$io_bondpad}]]
remove_io_rows

save_stage pads
