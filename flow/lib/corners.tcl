# a hardened block's view at SS keeps the name that the sign-off configuration gives it, the other
# corners carry theirs as a suffix
proc block_liberty {view corner} {
  if {$corner eq "SS"} {
    return $view
  }
  return [file rootname $view]_[string tolower $corner].lib
}

# the macros' views exist at one corner only, so each corner reads the same file
proc read_corner_views {corners} {
  global macro_names block_views
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set scene [string tolower $corner]
    foreach lib [kit_liberty $corner] {
      read_liberty -corner $scene $lib
    }
    foreach name $macro_names {
      read_liberty -corner $scene [macro_liberty $name]
    }
    foreach view $block_views {
      read_liberty -corner $scene [block_liberty $view $corner]
    }
  }
}

# the kit has one set of extraction rules, which serves every corner. The SDC picks the register nearest
# the mean clock arrival as the reference of its port budgets, so it is read once wires have parasitics.
proc load_stage_corners {stage corners} {
  global build_dir clock_wire_layer
  read_corner_views $corners
  read_db $build_dir/$stage.odb
  set_parasitics_model
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  read_constraints
}

# the worst of every path group, clock gating checks among them
proc corner_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes [string tolower $corner] -group_path_count 1]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]]
}

# latency of every register clock pin at each corner, as the port budgets count it
proc clock_tree_figures {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set figures {}
  dict for {corner mean} $means {
    set times [lmap {pin corners} $pins {dict get $corners $corner}]
    set scale [sta::time_sta_ui 1.0]
    dict set figures $corner [list [expr {$mean * $scale}] \
      [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * $scale}]]
  }
  return $figures
}

proc report_corners {stage corners} {
  global macro_halo clock_names
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area [expr {[cell_area $block] / $dbu / $dbu}]
  set free_area [expr {[free_area $block [expr {round($macro_halo * $dbu)}]] / $dbu / $dbu}]
  set channel [open [report_file $stage.summary] w]
  set line "stage $stage:"
  foreach corner $corners {
    set setup [corner_slack $corner max]
    set hold [corner_slack $corner min]
    puts $channel [format "%s_setup_slack_ps %.1f" [string tolower $corner] $setup]
    puts $channel [format "%s_hold_slack_ps %.1f" [string tolower $corner] $hold]
    append line [format " %s setup %.1f hold %.1f ps," $corner $setup $hold]
  }
  foreach clock $clock_names {
    dict for {corner figures} [clock_tree_figures $clock] {
      lassign $figures latency skew
      puts $channel [format "%s_%s_latency_ps %.1f" $clock $corner $latency]
      puts $channel [format "%s_%s_skew_ps %.1f" $clock $corner $skew]
      append line [format " %s %s latency %.1f skew %.1f ps," $clock $corner $latency $skew]
    }
  }
  lassign [slvt_share] cells slvt
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "free_area_um2 %.1f" $free_area]
  puts $channel [format "utilization %.3f" [expr {$cell_area / $free_area}]]
  puts $channel "cells $cells"
  puts $channel [format "slvt_share %.3f" $slvt]
  close $channel
  puts [format "%s utilization %.3f, %d cells" $line [expr {$cell_area / $free_area}] $cells]

  foreach corner $corners {
    set scene [string tolower $corner]
    report_checks -path_delay max -scenes $scene -group_path_count 40 -endpoint_path_count 1 -format summary \
      -sort_by_slack > [report_file $stage.$scene.setup]
    report_checks -path_delay min -scenes $scene -group_path_count 40 -endpoint_path_count 1 -format summary \
      -sort_by_slack > [report_file $stage.$scene.hold]
  }
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    -digits 1 > [report_file $stage.timing]
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    -digits 1 > [report_file $stage.hold_timing]
}
