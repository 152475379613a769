source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/corners.tcl
suppress_message STA 1212

# one corner a session, because with several loaded every view gets the slow clock-to-output;
# the SDC drops its driving cells, which write_timing_model would fold into every arc
set corner $::env(VIEW_CORNER)
set ::timing_views 1
set ::clock_tree_built 1
foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
foreach name $macro_names {
  read_liberty [macro_liberty $name]
}
foreach view $block_views {
  read_liberty [block_liberty $view $corner]
}
read_db $build_dir/06_final.odb
read_constraints
read_spef $build_dir/${design_name}_[string tolower $corner].spef
set_propagated_clock [all_clocks]

set view [block_liberty $build_dir/$design_name.lib $corner]
write_timing_model -library_name ${design_name}_[string tolower $corner] -cell_name $design_name $view
set latency [format %.1f [mean_clock_arrival core_clk]]
stage_log "[file tail $view] written, core_clk latency $latency ps at $corner"

# the mean register latency, which a parent level's tree must lead the block's clock pin by
set channel [open $build_dir/${design_name}_clock_[string tolower $corner].txt w]
puts $channel "core_clk_latency_ps $latency"
close $channel
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
}
