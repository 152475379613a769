source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/scan.tcl
suppress_message STA 1212

read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints

source $flow_dir/$block/floorplan.tcl

report_design_area
save_stage 02_floorplan
