source flow/setup.tcl
load_stage pads {slow}

# PLACEMENT
# Macros are found by master (RM_IHPSG13_*) and by the name of the wrapper
# instance around them, wherever that sits in the hierarchy.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set placed {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  set path [split [string map {/ .} [$inst getName]] .]
  set wrapper [lindex $path end-1]
  if {![dict exists $macro_places $wrapper]} {
    utl::error FLW 1 "macro [$inst getName] has no place in macro_places"
  }
  lassign [dict get $macro_places $wrapper] x y orient
  # Snapped to the site and row grid of the core
  set x [expr {floor($x / $site_width) * $site_width + [$core xMin] / double($dbu)}]
  set y [expr {floor($y / $row_height) * $row_height + [$core yMin] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $wrapper
}
foreach wrapper [dict keys $macro_places] {
  if {$wrapper ni $placed} {
    utl::error FLW 2 "no macro found under $wrapper"
  }
}

# HALOS
# No standard cell row within the halo of a macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
