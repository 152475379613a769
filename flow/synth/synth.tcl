yosys -import

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/kit.tcl
source $flow_dir/$block/setup.tcl

# libraries as black boxes
set liberty_files [kit_liberty SS]
foreach name $macro_names {
  lappend liberty_files [macro_liberty $name]
}
foreach view $block_views {
  lappend liberty_files $view
}
foreach lib $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# elaboration
set slang_args [list --top $design_name -D SYNTHESIS --ignore-assertions]
foreach name $synth_blackboxes {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# a netlist reader takes no parameters on a black box instance
if {[info exists blackbox_parameters]} {
  foreach name $synth_blackboxes {
    foreach parameter $blackbox_parameters {
      setparam -unset $parameter t:$name
    }
  }
}

# generic synthesis
synth -top $design_name -flatten -noabc
opt -purge

# flops keep the name of the register they hold
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
techmap -map $kit_dir/yoSys/cells_latch_$vt_main.v

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [kit_flop_liberty SS] {*}$dont_use_args
opt
setundef -zero

# mapping for delay at the clock period
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$vt_main"
puts $channel "set_load 3.898"
close $channel
set lib_args {}
foreach lib [kit_liberty SS] {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period_ps -constr $constraint_file {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low

check -assert -mapped
tee -o $build_dir/synth_stat.txt stat {*}$lib_args

# cell count without buffers and ties
set all_cells [llength [tee -q -s result.string select -list t:*_ASAP7_75t_*]]
set buffers [llength [tee -q -s result.string select -list t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*]]
set ties [llength [tee -q -s result.string select -list t:TIE*_ASAP7_75t_*]]
set flops [llength [tee -q -s result.string select -list t:DFF*_ASAP7_75t_* t:SDF*_ASAP7_75t_*]]
set macros [llength [tee -q -s result.string select -list {*}[lmap name [concat $macro_names $block_view_cells] {string cat t:$name}]]]
set slvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set logic_cells [expr {$all_cells - $buffers - $ties}]
set channel [open $build_dir/synth_cells.txt w]
puts $channel "design $design_name"
puts $channel "cells $all_cells"
puts $channel "logic_cells $logic_cells"
puts $channel "buffers $buffers"
puts $channel "ties $ties"
puts $channel "flops $flops"
puts $channel "slvt_cells $slvt"
puts $channel "macros $macros"
close $channel

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
