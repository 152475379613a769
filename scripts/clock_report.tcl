set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/kit.tcl
source $flow_dir/quarry_slice/setup.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set scene [string tolower $corner]
set data_dir build/$level
set out_dir $::env(OUT_DIR)

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

set netlist $data_dir/$level.v
set spef $data_dir/${level}_$scene.spef
set sdc [file normalize [file join $flow_dir .. constraints $level.func.sdc]]
set slice_view build/quarry_slice/[expr {$corner eq "SS" ? "quarry_slice.lib" : "quarry_slice_$scene.lib"}]
set inputs [list $netlist $spef $sdc]
if {$level eq "quarry_mce"} {
  lappend inputs $slice_view
}
foreach path $inputs {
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
if {$level eq "quarry_mce"} {
  read_liberty $slice_view
}
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# registers that start or end a path at a port, found through the combinational cells between them
proc is_register {cell} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [get_property $cell ref_name]]
}

# a port's net carries the port's name in the netlists that the flow writes
proc port_cone {port direction} {
  set found {}
  set visited {}
  set pending {}
  set net [get_nets -quiet [get_name $port]]
  while {1} {
    set along [expr {$direction eq "forward" ? "input" : "output"}]
    set others [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == $along"]}]
    foreach other $others {
      set cell [get_cells -of_objects $other]
      set name [get_full_name $cell]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      if {[is_register $cell]} {
        dict set found $name 1
      } elseif {![get_property $cell is_macro]} {
        set onward [expr {$direction eq "forward" ? "output" : "input"}]
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == $onward"]
      }
    }
    if {[llength $pending] == 0} {
      break
    }
    set net [get_nets -quiet -of_objects [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
  }
  return [dict keys $found]
}

# Clock, reset and test ports are left out, since the reset and the scan enable reach every register.
set excluded {core_clk cfg_clk tck core_reset core_rst_n cfg_rst_n trst_n scan_en test_mode scan_in* scan_out*}
proc excluded_port {port} {
  global excluded
  foreach pattern $excluded {
    if {[string match $pattern [get_name $port]]} {
      return 1
    }
  }
  return 0
}

set port_registers {}
foreach port [get_ports -filter "direction == input"] {
  if {[excluded_port $port]} {
    continue
  }
  foreach register [port_cone $port forward] {
    dict set port_registers $register 1
  }
}
foreach port [get_ports -filter "direction == output"] {
  if {[excluded_port $port]} {
    continue
  }
  foreach register [port_cone $port backward] {
    dict set port_registers $register 1
  }
}

# insertion delay, skew and port-register spread of each clock, in ps
set scale [sta::time_sta_ui 1.0]
set channel [open $out_dir/${level}_$scene.txt w]
set measured 0
# memories and slices are no registers of the tree, as in the sign-off clock check
set arrivals [::clock_arrival::latencies {fakeram_256x128 fakeregfile_128x64 quarry_slice}]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {![dict exists $arrivals $name]} {
    continue
  }
  set pins [dict get $arrivals $name]
  set total 0.0
  dict for {pin corners} $pins {
    set total [expr {$total + [lindex [dict values $corners] 0]}]
  }
  set mean [expr {$total / [dict size $pins] * $scale}]
  set times {}
  set spread {}
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * $scale}]
    lappend times $time
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $register]} {
      lappend spread [list [expr {$time - $mean}] $register]
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set ranked [lsort -real -index 0 [lmap time $times pin [dict keys $pins] {list $time [get_full_name $pin]}]]
  set outside [llength [lmap entry $spread {expr {abs([lindex $entry 0]) > 50.0 ? 1 : [continue]}}]]
  set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $spread {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0]
  set line [format "%s %s at %s: %d registers, mean insertion %.1f ps, skew %.1f ps, %d port registers, %d beyond 50 ps" \
    $level $name $corner [llength $times] $mean $skew [llength $spread] $outside]
  if {[llength $worst] > 0} {
    append line [format ", widest %+.1f ps at %s" [lindex $worst 1] [lindex $worst 2]]
  }
  puts $line
  puts $channel $line
  puts $channel [format "  earliest %.1f ps at %s, latest %.1f ps at %s" {*}[lindex $ranked 0] {*}[lindex $ranked end]]
  foreach entry [lsort -real -index 0 $spread] {
    puts $channel [format "  %+8.1f %s" {*}$entry]
  }
  incr measured
}
close $channel
if {$measured == 0} {
  fail "$level at $corner: no propagated clock reaches a register"
}
