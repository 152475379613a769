set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/kit.tcl
source $flow_dir/quarry_slice/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set scene [string tolower $corner]
set data_dir build/quarry_mce
set out_dir $::env(OUT_DIR)

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

set netlist $data_dir/quarry_mce.v
set spef $data_dir/quarry_mce_$scene.spef
set sdc [file normalize [file join $flow_dir .. constraints quarry_mce.$mode.sdc]]
set slice_view build/quarry_slice/[expr {$corner eq "SS" ? "quarry_slice.lib" : "quarry_slice_$scene.lib"}]
foreach path [list $netlist $spef $sdc $slice_view] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}

foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
foreach name $macro_names {
  read_liberty [macro_liberty $name]
}
read_liberty $slice_view
read_verilog $netlist
link_design quarry_mce
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Worst slack, in ps, of the paths from a register of one clock to a register of the other. Ports are left
# out, since their budgets count from the mean arrival of their own clock at its registers.
proc worst {from to delay} {
  set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
    -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $delay path from a $from register to a $to register"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set channel [open $out_dir/quarry_mce_${mode}_$scene.txt w]
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  foreach {check delay} {setup max hold min} {
    lassign [worst $from $to $delay] slack start end
    dict set slacks ${from}_$check $slack
    set line [format "%s %s %s to %s %s %+.1f ps, from %s to %s" $mode $corner $from $to $check $slack $start $end]
    puts $line
    puts $channel $line
  }
}

# A cfg_clk later at its pin than core_clk gives every path from core_clk that much more setup and less hold,
# and every path from cfg_clk the reverse.
set late [expr {min([dict get $slacks core_clk_hold], [dict get $slacks cfg_clk_setup])}]
set early [expr {min([dict get $slacks core_clk_setup], [dict get $slacks cfg_clk_hold])}]
set line [format "%s %s tolerated cfg_clk late %.1f ps, early %.1f ps" $mode $corner $late $early]
puts $line
puts $channel $line
close $channel
