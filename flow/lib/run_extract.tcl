source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/corners.tcl
suppress_message STA 1212

# Extraction drops the router's patches from the wires in memory, so it runs in a session of its own
# whenever the database is to be routed again.
set stage $::env(EXTRACT_STAGE)
set ::clock_tree_built 1
load_stage_corners $stage {SS FF}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
stage_log "$stage.spef written"
