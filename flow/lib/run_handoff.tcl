source [file join [file dirname [info script]] session.tcl]

# netlist and one mode's constraints of the routed block, as chip integration reads them
set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
read_timing_views
read_db $build_dir/06_final.odb
set ::clock_tree_built 1
read_sdc constraints/$design_name.$mode.sdc
write_sdc -no_timestamp $out_dir/${design_name}_$mode.sdc
stage_log "${design_name}_$mode.sdc written"
if {$mode ne "func"} {
  exit
}

# physical-only cells (taps, fill, decap) carry no signal and stay out of the netlist
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
write_verilog $out_dir/$design_name.v
stage_log "$design_name.v written without $removed physical-only cells"
