set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/kit.tcl
source $flow_dir/quarry_slice/setup.tcl
set data_dir $::env(DATA_DIR)

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# netlist and estimated parasitics of a placed database, for a run ahead of routing
if {$::env(FLAT_STEP) eq "placed"} {
  set level $::env(LEVEL)
  foreach lib [kit_liberty SS] {
    read_liberty $lib
  }
  foreach name $macro_names {
    read_liberty [macro_liberty $name]
  }
  if {$level eq "quarry_mce"} {
    read_liberty $data_dir/quarry_slice.lib
  }
  read_db $data_dir/$level.odb
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $data_dir/${level}_ss.spef
  # the kit's one set of layer values serves both corners
  file copy -force $data_dir/${level}_ss.spef $data_dir/${level}_ff.spef

  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $data_dir/$level.v
  exit 0
}

# one mode and corner a session: setup and hold at SS, hold at FF
set mode $::env(MODE)
set corner $::env(CORNER)
set scene [string tolower $corner]
set checks [expr {$corner eq "SS" ? {setup hold} : {hold}}]
set sdc [file normalize [file join $flow_dir .. constraints quarry_mce.$mode.sdc]]
foreach path [list $data_dir/quarry_slice.v $data_dir/quarry_mce.v $data_dir/quarry_mce_$scene.spef \
    $data_dir/quarry_slice_$scene.spef $sdc] {
  if {![file exists $path]} {
    fail "$path not found"
  }
}

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which in shift mode leaves every
# register behind a clock gate untimed. The flops are read from copies without the when of the gate's arcs.
proc flop_liberty {lib} {
  global data_dir
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  regsub -all {(timing_type : combinational_(?:rise|fall);\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
  set copy $data_dir/[file tail $lib]
  set channel [open $copy.part w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.part $copy
  return $copy
}

foreach lib [kit_liberty $corner] {
  read_liberty [flop_liberty $lib]
}
foreach name $macro_names {
  read_liberty [macro_liberty $name]
}
read_verilog $data_dir/quarry_slice.v
read_verilog $data_dir/quarry_mce.v
link_design quarry_mce

set slices [get_cells -filter "ref_name == quarry_slice" *]
if {[llength $slices] != 8} {
  fail "expected eight quarry_slice instances, found [llength $slices]"
}
read_spef $data_dir/quarry_mce_$scene.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $data_dir/quarry_slice_$scene.spef
}

# The port budgets count from the mean clock arrival only once the tree is built. Without the flag they
# count from the ideal edge, which puts every routed port path a whole insertion delay out.
if {$::env(DATA_KIND) eq "routed"} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
read_sdc $sdc
if {$::env(DATA_KIND) eq "routed"} {
  puts "data: routed netlists and extracted parasitics of both levels, propagated clocks"
} else {
  puts "data: placed netlists with parasitics estimated from placement (set_wire_rc), ideal clocks"
}

# the slice's own SDC derates its SRAMs, whose views exist at one corner only, and the top's SDC cannot
set sram_cells [get_lib_cells [lmap name $macro_names {string cat */ $name}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# every driver with a load carries parasitics
proc load_count {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    incr loads [[$pins next] is_load]
  }
  $pins finish
  return $loads
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set unannotated {}
set partial {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^Found \d+ unannotated} $line]} {
    set section none
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial"} {
      lappend partial $driver
    } elseif {[load_count $driver] > 0} {
      lappend unannotated $driver
    } else {
      incr unloaded
    }
  }
}
set channel [open $data_dir/annotation_$scene.txt w]
puts $channel $annotation
close $channel
set failed 0
if {$unloaded > 0} {
  puts "note: $unloaded drivers without a load carry no parasitics"
}
if {[llength $unannotated] > 0} {
  puts "FAIL [llength $unannotated] drivers without parasitics at $corner, such as [lindex $unannotated 0]"
  set failed 1
}
if {[llength $partial] > 0} {
  puts "FAIL [llength $partial] drivers with loads missing from their parasitics at $corner, such as [lindex $partial 0]"
  set failed 1
}

# The scan inputs' false path in func and mbist rests on the scan mux. With it taken away, every path from
# scan_in must end at a scan flop's SI pin whose SE pin the case analysis holds at 0, since such a flop
# samples SI only with SE high. OpenSTA keeps the SI checks whatever SE holds.
if {$mode in {func mbist}} {
  unset_path_exceptions -from [get_ports scan_in*]
  set ends [lmap path [find_timing_paths -from [get_ports scan_in*] -path_delay min_max -group_path_count 1000 \
    -endpoint_path_count 1] {get_full_name [$path pin]}]
  set selected {}
  foreach end [lsort -unique $ends] {
    set cell [file dirname $end]
    if {[file tail $end] ne "SI" || [sta::pin_sim_logic_value [get_pins $cell/SE]] ne "0"} {
      lappend selected $end
    }
  }
  if {[llength $ends] == 0} {
    puts "FAIL no path from scan_in found in $mode, so the scan mux was not checked"
    set failed 1
  } elseif {[llength $selected] > 0} {
    puts "FAIL [llength $selected] paths from scan_in in $mode reach a pin that is not a deselected SI, such as [lindex $selected 0]"
    set failed 1
  } else {
    puts "ok   [llength [lsort -unique $ends]] endpoints from scan_in in $mode at $corner, each an SI pin with SE held at 0"
  }
  set_false_path -from [get_ports scan_in*]
}

# port budgets against a register, and every register clocked
if {$::env(DATA_KIND) eq "routed"} {
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] == 0} {
      puts "FAIL $clock port budgets count from the ideal clock edge"
      set failed 1
      continue
    }
    set pin [string range [lindex $chosen 0] [string length $clock,] end]
    puts [format "data: %s budgets from %s, mean arrival %.1f ps" $clock $pin [mean_clock_arrival $clock]]
  }
}
with_output_to_variable unclocked {check_setup -verbose -no_clock}
if {[regexp {There \S+ (\d+) unclocked} $unclocked -> count]} {
  puts "FAIL $count register clock pins without a clock at $corner"
  set failed 1
}

set worst 0
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format summary -sort_by_slack \
    > $data_dir/${mode}_${check}_$scene.summary
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $data_dir/${mode}_${check}_$scene.paths
  set slack [worst_slack -$side]
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set endpoint [expr {[llength $paths] ? [get_full_name [[lindex $paths 0] pin]] : "none"}]
  set verdict [expr {$slack >= 0 ? "ok  " : "FAIL"}]
  puts [format "%s flat %s in %s at %s: worst slack %.1f ps at %s" $verdict $check $mode $corner $slack $endpoint]
  set worst [expr {min($worst, $slack)}]
}
exit [expr {$failed || $worst < 0}]
