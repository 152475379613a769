source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

set ::clock_tree_built 1
load_stage_corners 05_cts {SS FF}
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# global route, kept even with overflow so that the congestion map can be read
proc route_overflow {} {
  global build_dir design_name
  tee -variable route_log [list global_route -guide_file $build_dir/route.guide -congestion_iterations 30 \
    -congestion_report_file [report_file congestion.rpt] -allow_congestion -verbose]
  set overflow 0
  foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  file mkdir runs/pictures
  save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} runs/pictures/${design_name}_congestion.png
  stage_log "global route overflow $overflow"
  if {$overflow > 0} {
    save_stage 06_groute
    error "global route left $overflow overflow, see [report_file congestion.rpt]"
  }
}
route_overflow

# A block may balance its clock tree again on the routed wires. Its new buffers are then placed and
# everything is routed again, three times at most.
estimate_parasitics -global_routing
if {[llength [info procs balance_routed_clocks]]} {
  for {set pass 0} {$pass < 3 && [balance_routed_clocks] > 0} {incr pass} {
    detailed_placement
    route_overflow
    estimate_parasitics -global_routing
  }
  # The port budgets count from the register nearest the mean, which the balance has moved, and the
  # parasitics are estimated again after the SDC, or the repairs stop on EST-0104. When the loop ends on its
  # third change, the last estimate comes from the global route as well, and repair_design stopped on
  # EST-0104 in top-15 all the same, so the estimate returns to placement before the SDC is read.
  estimate_parasitics -placement
  read_constraints
  estimate_parasitics -global_routing
}

# repair on global route parasitics
if {![info exists repair_design_options]} {
  set repair_design_options {}
}
repair_design {*}$repair_design_options
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
# a block may route its repairs in a way of its own, with the congestion checked at the end
if {[llength [info procs route_repairs]]} {
  route_repairs
} else {
  global_route -end_incremental
}

# the kit has no antenna rules, so this normally finds nothing
if {[check_antennas] > 0} {
  repair_antennas -iterations 5
  check_antennas
}

estimate_parasitics -global_routing
report_corners 06_groute {SS FF}
save_stage 06_groute
