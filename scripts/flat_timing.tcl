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

# one corner a session: setup at SS, hold at FF
set corner $::env(CORNER)
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set scene [string tolower $corner]
set sdc [file normalize [file join $flow_dir .. constraints quarry_mce.func.sdc]]
foreach path [list $data_dir/quarry_slice.v $data_dir/quarry_mce.v $data_dir/quarry_mce_$scene.spef \
    $data_dir/quarry_slice_$scene.spef $sdc] {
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
read_sdc $sdc
if {$::env(DATA_KIND) eq "routed"} {
  set_propagated_clock [all_clocks]
  puts "data: routed netlists and extracted parasitics of both levels, propagated clocks"
} else {
  puts "data: placed netlists with parasitics estimated from placement (set_wire_rc), ideal clocks"
}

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

report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format summary -sort_by_slack \
  > $data_dir/${check}_$scene.summary
report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $data_dir/${check}_$scene.paths
set slack [worst_slack -$side]
set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
set endpoint [expr {[llength $paths] ? [get_full_name [[lindex $paths 0] pin]] : "none"}]
set verdict [expr {$slack >= 0 ? "ok  " : "FAIL"}]
puts [format "%s flat %s at %s: worst slack %.1f ps at %s" $verdict $check $corner $slack $endpoint]
exit [expr {$failed || $slack < 0}]
