source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/scan.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

load_stage_corners 04_place {SS FF}
estimate_parasitics -placement

# tree
source $flow_dir/$block/clock.tcl
estimate_parasitics -placement
detailed_placement

# port budgets move to the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a block that asks for repeaters on long wires gets them again around the new tree
if {[info exists repair_design_options]} {
  repair_design {*}$repair_design_options
}

# setup, then hold at both corners
repair_timing -setup -repair_tns 100 -verbose
# hold repair may use the kit's delay cells, which the dont_use list bars with every other xp cell
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $delay_cells
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corners 05_cts {SS FF}
report_clock_skew -setup
save_stage 05_cts
save_picture runs/pictures/${design_name}_clock.png
