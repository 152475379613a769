source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/eco_repair.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set start_time [clock seconds]

set ::clock_tree_built 1
load_stage_corners 06_route {SS FF}
set_propagated_clock [all_clocks]

# one extraction serves every corner, as in the final stage
proc read_extraction {name} {
  global build_dir
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# master, place and signal nets of a cell, to find what the edits changed
proc cell_state {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

read_extraction 06_route
stage_log [format "routed: SS setup %.1f hold %.1f ps, FF hold %.1f ps" [corner_slack SS max] \
  [corner_slack SS min] [corner_slack FF min]]

set design [ord::get_db_block]
set cells_before {}
foreach inst [$design getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

global_route -start_incremental
source $flow_dir/$block/eco.tcl
global_connect

# only new and resized cells are legalized, the others stay where they were routed
set locked {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires, so that the router connects the pins where they are now
set changed_nets {}
set cells_after {}
foreach inst [$design getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  dict set cells_after $name $state
  if {![dict exists $cells_before $name]} {
    foreach net_name [lindex $state 3] {
      dict set changed_nets $net_name 1
    }
    continue
  }
  set before [dict get $cells_before $name]
  set moved [expr {[lrange $before 0 2] ne [lrange $state 0 2]}]
  foreach old_net [lindex $before 3] new_net [lindex $state 3] {
    if {$moved || $old_net ne $new_net} {
      dict set changed_nets $old_net 1
      dict set changed_nets $new_net 1
    }
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    foreach net_name [lindex $state 3] {
      dict set changed_nets $net_name 1
    }
  }
}
proc eco_detailed_route {} {
  detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter 64 -verbose 1
}

set rerouted 0
foreach net_name [dict keys $changed_nets] {
  set net [$design findNet $net_name]
  if {$net_name eq "" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
stage_log "$rerouted nets changed by the edits"

# Every signal net is routed again on the kept guides, in one detailed route. Routing only the changed
# nets stopped on pins without an access point (DRT-1231) on cells that the edits had not touched, in
# slice-8, slice-11 and slice-12, and a second detailed route in the same session held about 2,600
# violations from its fourth pass to its last, both after a full release and after a partial one.
proc drc_count {} {
  if {![file exists [report_file eco_drc.rpt]]} {
    return 0
  }
  set channel [open [report_file eco_drc.rpt]]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

set released 0
foreach net [$design getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
stage_log "$released signal nets routed again on the kept guides"
file delete [report_file eco_drc.rpt]
tee -file [report_file eco_route.log] eco_detailed_route
set violations [drc_count]
stage_log "detailed route violations $violations"

# the database is saved ahead of extraction, which drops the router's patches
save_stage 06_eco
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/06_eco.spef
read_extraction 06_eco
report_corners 06_eco {SS FF}
report_check_types -max_slew -max_capacitance -violators -scenes {ss ff} > [report_file 06_eco.electrical]

# macros and taps are where they were, and the edits left the block closed
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
foreach inst [$design getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_cell} {
    lassign [dict get $cells_before [$inst getName]] master location orientation
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orientation} {
      check_fail "[$inst getName] moved"
    }
  }
}
# slack left after the edits is sign-off's to judge, so it is logged and the flow goes on
foreach {corner side} {SS max SS min FF min} {
  if {[corner_slack $corner $side] < 0} {
    stage_log [format "open: %s %s slack %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [corner_slack $corner $side]]
  }
}
if {$violations > 0} {
  file copy -force $build_dir/06_eco.odb $build_dir/06_eco_failed.odb
  check_fail "$violations detailed route violations, see [report_file eco_drc.rpt]"
}
stage_log [format "eco: %d cells added, %d nets rerouted, %.1f min" $added $rerouted \
  [expr {([clock seconds] - $start_time) / 60.0}]]
check_done 06_eco
