# Extraction of one corner's parasitics from a routed database in memory,
# shared by the ECO's extraction (flow/extract.tcl) and the hand-off views
# (flow/views_timing.tcl), so that both give the corner that sign-off times.
#
# Capacitance scale of each corner, as sign-off's SPEF of run F7 gives it
# (C_UNIT 1.12 PF at slow, 0.88 PF at fast): slow with maximum RC, fast with
# minimum RC (sign-off tool's timing help, corners and parasitics).
# extract_parasitics drops the router's patches from the database in memory
# (sign-off tool's layout help, routing): write no database after this.

proc corner_c_unit {corner} {
  return [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
}

# The cut resistances of the kit's technology LEF: the platform's RC script,
# which earlier sessions of the flow sourced, changes the database's copy.
proc set_kit_cut_resistances {} {
  global kit_ref
  set kit_tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  set handle [open $kit_tech_lef]
  set layer ""
  set is_cut 0
  set cuts 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name; set is_cut 0; continue }
    if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set is_cut 1; continue }
    if {$is_cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      utl::info FLW 92 "cut layer $layer: $ohms ohm"
      incr cuts
    }
  }
  close $handle
  if {$cuts < 7} { utl::error FLW 93 "only $cuts cut resistances in $kit_tech_lef" }
}

# Extracts the database in memory and writes SPEF with the corner's
# capacitance scale in its header.
proc write_corner_spef {corner spef} {
  global kit_ref
  set c_unit [corner_c_unit $corner]
  set_kit_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_ref/../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  set raw $spef.raw
  write_spef $raw

  set in [open $raw]
  set out [open $spef w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
      set line "*C_UNIT $c_unit PF"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $raw
  if {!$scaled} { utl::error FLW 94 "no *C_UNIT 1 PF line in the SPEF" }
  utl::info FLW 95 "wrote $spef with C_UNIT $c_unit PF"
}
