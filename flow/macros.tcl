source flow/setup.tcl
load_stage pads {slow}

# MACRO SIZES
# Macros are found by master (RM_IHPSG13_*) and by the name of the wrapper
# instance around them, wherever that sits in the hierarchy.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} continue
  set wrapper [lindex [split [string map {/ .} [$inst getName]] .] end-1]
  dict set macros $wrapper [list $inst [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}]]
}
proc width {wrapper}  { lindex [dict get $::macros $wrapper] 1 }
proc height {wrapper} { lindex [dict get $::macros $wrapper] 2 }

# FLOORPLAN
# Core coordinates, north at the top. H_hist and H_out sit on the north
# edge over the north channel. The A rows face the lane channel between
# them, split by the corridor. B0 backs onto A2 and faces the decoder band,
# whose south edge holds B1 and C0; C1 sits on the empty corner. Pins are on
# the bottom edge in R0 and on the top edge in MX.
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set corner_x    [expr {$die_size * (1.0 - $empty_corner_frac) - [$core xMin] / double($dbu)}]
set corner_y    [expr {$die_size * $empty_corner_frac - [$core yMin] / double($dbu)}]
set right_x     [expr {$macro_west + [width u_a0] + $corridor_width}]
set a_top_y     [expr {$core_height - [height u_hist] - $north_channel - [height u_a0]}]
set a_bottom_y  [expr {$a_top_y - $lane_channel - [height u_a2]}]
set macro_places [dict create \
  u_hist [list $macro_west [expr {$core_height - [height u_hist]}] R0] \
  u_out  [list [expr {$core_width - [width u_out]}] [expr {$core_height - [height u_out]}] R0] \
  u_a0   [list $macro_west $a_top_y R0] \
  u_a1   [list $right_x $a_top_y R0] \
  u_a2   [list $macro_west $a_bottom_y MX] \
  u_a3   [list $right_x $a_bottom_y MX] \
  u_b0   [list $macro_west [expr {$a_bottom_y - $macro_halo - [height u_b0]}] R0] \
  u_b1   [list $macro_west 0.0 MX] \
  u_c0   [list [expr {$corner_x - $macro_halo - [width u_c0]}] 0.0 MX] \
  u_c1   [list [expr {$core_width - [width u_c1]}] [expr {$corner_y + $macro_halo}] MX] \
]

# PLACEMENT
# Snapped to the site and row grid of the core, inward where a macro meets
# the core's top or right edge.
set site_width 0.48
set row_height 3.78
foreach wrapper [dict keys $macros] {
  if {![dict exists $macro_places $wrapper]} {
    utl::error FLW 1 "macro under $wrapper has no place in the floorplan"
  }
}
dict for {wrapper place} $macro_places {
  if {![dict exists $macros $wrapper]} {
    utl::error FLW 2 "no macro found under $wrapper"
  }
  lassign $place x y orient
  set inst [lindex [dict get $macros $wrapper] 0]
  set x [expr {floor($x / $site_width) * $site_width + [$core xMin] / double($dbu)}]
  set y [expr {floor($y / $row_height) * $row_height + [$core yMin] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 3 [format "%-7s %9.2f %9.2f %s" $wrapper $x $y $orient]
}

# HALOS
# No standard cell row within the halo of a macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
