source flow/config.tcl

# PATHS
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set kit_ref     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir   build/flow
if {[info exists ::env(FLOW_DIR)]} { set build_dir $::env(FLOW_DIR) }
set report_dir  $build_dir/reports
file mkdir $report_dir

# LIBRARIES
set tech_lef    $platform_dir/lef/sg13g2_tech.lef
set cell_lefs   [list $platform_dir/lef/sg13g2_stdcell.lef \
                      $platform_dir/lef/sg13g2_io.lef \
                      $platform_dir/lef/bondpad_70x70.lef]
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
foreach master $macro_masters {
  lappend cell_lefs $kit_ref/sg13g2_sram/lef/$master.lef
}

# Liberty by corner: standard cells, pads, macros. The kit's pad views are
# used because the platform's copies lack sg13g2_IOPadAnalog. The macros'
# fast view is characterised at -55 C.
proc corner_libs {corner} {
  global platform_dir kit_ref macro_masters
  switch $corner {
    slow { set cell slow_1p08V_125C; set pad slow_1p08V_3p0V_125C;  set ram slow_1p08V_125C }
    fast { set cell fast_1p32V_m40C; set pad fast_1p32V_3p6V_m40C;  set ram fast_1p32V_m55C }
    typ  { set cell typ_1p20V_25C;   set pad typ_1p2V_3p3V_25C;     set ram typ_1p20V_25C }
  }
  set libs [list $platform_dir/lib/sg13g2_stdcell_$cell.lib $kit_ref/sg13g2_io/lib/sg13g2_io_$pad.lib]
  foreach master $macro_masters {
    lappend libs $kit_ref/sg13g2_sram/lib/${master}_$ram.lib
  }
  return $libs
}

# RTL files in the order of design.json, or the build folder's list while the
# core is still a stand-in
proc rtl_files {} {
  global build_dir
  set handle [open $build_dir/rtl_files.txt]
  set files [split [string trim [read $handle]] "\n"]
  close $handle
  return $files
}

# OPENROAD SESSIONS
proc read_physical {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
}

proc read_timing {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
  }
}

proc load_stage {stage {corners {slow fast}}} {
  global build_dir flow_threads flow_sdc
  set_thread_count $flow_threads
  read_db $build_dir/$stage.odb
  read_timing $corners
  # After the tree, clocks are propagated and the port budgets count from
  # the mean register arrival (constraints/common.sdc). Until run R6 the
  # routing stage repaired with ideal clocks, since only the tree, hold and
  # ECO scripts read the SDC again with the tree built.
  set ::clock_tree_built [expr {[file tail $stage] ni {floorplan pads macros scan pdn gplace place spares}}]
  read_sdc $flow_sdc
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  source $::platform_dir/setRC.tcl
  if {$stage ni {floorplan pads macros scan pdn}} { layout_slew_limit }
}

# Tighter than the cells' own slew limit, so that repair buffers long nets
# while their wires are still estimates: routed nets of the first full pass
# came out at up to 1.8 ns at the slow corner. Placed cells only, since the
# timing-driven placer stops on an assertion with it (run R4).
proc layout_slew_limit {} {
  set_max_transition $::layout_max_slew [current_design]
}

# Supply pins of every cell, macro and pad, on their nets. Called after
# each step that adds cells, because the rules are not kept in the database.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  add_global_connection -net VDD -pin_pattern {^vdd$}
  add_global_connection -net VSS -pin_pattern {^vss$}
  add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
  add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
  global_connect
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}
