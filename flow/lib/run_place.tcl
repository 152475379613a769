source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/report.tcl
suppress_message STA 1212

load_stage 03_gpl
estimate_parasitics -placement

if {![info exists repair_design_options]} {
  set repair_design_options {}
}
repair_design {*}$repair_design_options
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placement 04_place
save_stage 04_place
save_picture runs/pictures/${design_name}_placed.png
