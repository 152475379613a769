source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
suppress_message STA 1212

read_timing_views
read_db $build_dir/02_floorplan.odb
read_constraints_checked
set_parasitics_model

# placement entry checks
check_macro_placement
check_supply_pins
check_timing_setup
check_done "before global placement"

# synthesis buffers go, ports get their own
remove_buffers
buffer_ports
global_placement -timing_driven {*}$place_options -density $place_density

# scan chains by location
lassign $scan_chain_ports first_chain chains
stage_log [stitch_scan_chains $first_chain $chains DLLx1_ASAP7_75t_$vt_main BUFx2_ASAP7_75t_$vt_main]

save_stage 03_gpl
