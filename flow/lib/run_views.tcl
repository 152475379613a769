source [file join [file dirname [info script]] session.tcl]
suppress_message STA 1212

# views carry no driving cell on the ports, because write_timing_model folds it into every arc
set ::timing_views 1
load_stage 04_place
estimate_parasitics -placement

write_timing_model -library_name ${design_name}_ss -cell_name $design_name $build_dir/$design_name.lib
write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
stage_log "views written for $design_name"
