set design_name quarry_mce
set clock_period_ps 1000

# synthesis
set macro_names {}
set block_master quarry_slice
set slice_dir build/quarry_slice
if {[info exists ::env(SLICE_DIR)]} {
  set slice_dir $::env(SLICE_DIR)
}
# CI synthesizes the top before the slice has views, with the slice's RTL ports as its black box
if {[info exists ::env(SLICE_PORTS_ONLY)]} {
  set block_views {}
  set macro_names {fakeram_256x128 fakeregfile_128x64}
} else {
  set block_views [list $slice_dir/quarry_slice.lib]
}

# mean latency of the slice's registers at SS, which its clock pin must lead the top's registers by
proc slice_clock_latency {{corner ss}} {
  global slice_dir
  set channel [open $slice_dir/quarry_slice_clock_$corner.txt]
  set text [read $channel]
  close $channel
  if {![regexp {core_clk_latency_ps\s+([0-9.]+)} $text -> latency]} {
    error "no core_clk latency in $slice_dir/quarry_slice_clock_$corner.txt"
  }
  return $latency
}
set block_view_cells [list $block_master]
set block_lefs [list $slice_dir/quarry_slice.lef]
set synth_blackboxes [list $block_master]
set blackbox_parameters {DESCRIPTOR_ENTRIES}

# floorplan
set die_width 650.0
set die_height 266.44
set core_margin 0.54
set slice_west 10.0
set slice_step 150.0
set spine_height 34.0
set macro_halo 1.0
set pin_layer_vertical M5
set pin_layer_horizontal M4
set scan_exclude_patterns {*synchronizer.stage_* u_tap.*}
set scan_chain_ports {32 8}

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set bump_size 16.0
set bump_pitch 50.0
set bump_column_offset 25.0
set strap_top_width 1.6
# pdngen drops M8 and M9 straps that stand closer than about 2.2 um to their neighbours
set strap_top_gap 2.4
# pdngen refuses a strap whose offset plus its width passes the core's north edge
set edge_clearance 1.0

# placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.70
# the slices' abstracts block M1 to M6 over most of the die, so routability-driven placement
# never reaches its target there and only costs time
set place_options {}

# Long spine nets get repeaters at placement and after the tree, with the slew bar 10% under the 320 ps limit,
# so that the ECO after routing has little left to mend.
set repair_design_options {-slew_margin 10 -cap_margin 10 -max_wire_length 100}

# clock tree
set clock_names {core_clk cfg_clk tck}
set clock_wire_layer M5
set hold_margin 10
# BUFx12 repeaters 80 um apart brought the slice pins to about 470 ps at SS, and BUFx24 repeaters 160 um
# apart saved about 30 ps of the insertion.
set clock_trunk_cell BUFx24_ASAP7_75t_$vt_main
set clock_trunk_step 160.0
# distance from a slice's clock pin into the spine of the driver that feeds that pin alone, in um
set clock_driver_offset 2.0
# The slices are clocked this much ahead of the top's registers at SS. Balanced to zero at SS in trial top-I,
# they came 7 to 13 ps late at FF, and their FF view reads about 8 ps less hold at the cluster ready pins
# than the flat netlist, so those ports missed hold by 9.2 ps flat while setup kept 40.9 ps at SS.
set slice_clock_lead 12.0
set clock_delay_cell BUFx2_ASAP7_75t_$vt_main
set clock_local_cell BUFx4_ASAP7_75t_$vt_main
set clock_leaf_reach 40.0
# a BUFx2 ahead of a leaf buffer, at SS, as estimated before and after routing
set clock_delay_placed 25.0
set clock_delay_routed 45.0
# a BUFx12 ahead of a column's two slices, at SS on global-route wires
set clock_slice_routed 70.0

proc clock_leaf_arrivals {clock corner} {
  set scale [sta::time_sta_ui 1.0]
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] [expr {[dict get $corners $corner] * $scale}]
  }
  return $leaves
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_cell {master_name name x y input_net loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

# A register that the placer left far from its leaf buffer gets a buffer beside it, so that its clock pin
# is not driven over a long wire. The buffer is a sibling of the leaf buffer, fed from the same net, so
# that the register keeps its depth in the tree.
proc localize_clock_loads {clock reach} {
  global clock_local_cell
  set added 0
  dict for {net times} [clock_leaf_arrivals $clock ss] {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      continue
    }
    set source $net
    if {[$driver findITerm A] ne "NULL" && [[$driver findITerm A] getNet] ne "NULL"} {
      set source [[$driver findITerm A] getNet]
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $reach} {
        set x [microns $x]
        set y [microns $y]
        dict lappend far [list [expr {int(2 * $x / $reach)}] [expr {int(2 * $y / $reach)}]] [list $iterm $x $y]
      }
    }
    foreach group [dict values $far] {
      set xs [lmap member $group {lindex $member 1}]
      set ys [lmap member $group {lindex $member 2}]
      clock_cell $clock_local_cell clock_local_[incr ::clock_local_buffers] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        $source [lmap member $group {lindex $member 0}]
      incr added
    }
  }
  return $added
}

# Every leaf whose registers come early at SS is delayed by buffers ahead of its driver until it meets the
# goal. A late leaf gives back the delay buffers of its own, and where it has none, the nearest branch
# delay buffer above it goes once the leaves below that buffer are late on average. That evens out the
# gated branches and the far corners of each subtree from both sides, so the mean stays near the goal.
# On routed wires one round is taken at a time, since the new buffers are timed right only once they are
# routed. The result is the buffers added and removed, and the move of the mean that they should make.
proc balance_clock_leaves {clock goal step rounds parasitics} {
  global clock_delay_cell
  set added 0
  set removed 0
  set moved 0.0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $parasitics
    set leaves [clock_leaf_arrivals $clock ss]
    set registers 0
    set lags {}
    set branch_lags {}
    dict for {net times} $leaves {
      incr registers [llength $times]
      set lag [expr {$goal - [tcl::mathop::+ {*}$times] / [llength $times]}]
      set driver [clock_driver $net]
      if {$driver eq ""} {
        continue
      }
      set branch [branch_delay_above $driver]
      if {abs($lag) > $step / 2} {
        dict set lags $driver [list $lag [llength $times] $branch]
      }
      if {$branch ne ""} {
        dict lappend branch_lags $branch [expr {$lag * [llength $times]}] [llength $times]
      }
    }
    # a branch buffer goes only where its leaves are late on average, and its own leaves then keep theirs
    set late_branches {}
    dict for {branch weights} $branch_lags {
      set sum 0.0
      set count 0
      foreach {weighted number} $weights {
        set sum [expr {$sum + $weighted}]
        incr count $number
      }
      if {$sum / $count < -$step / 2} {
        dict set late_branches $branch $count
      }
    }
    if {[dict size $lags] == 0 && [dict size $late_branches] == 0} {
      break
    }
    # A change to the netlist under global route parasitics stops the next repair_design with EST-0104,
    # so the estimate goes back to placement first.
    estimate_parasitics -placement
    set changed 0
    dict for {branch count} $late_branches {
      remove_clock_buffer $branch
      set moved [expr {$moved - $step * $count / $registers}]
      incr removed
      incr changed
    }
    dict for {driver figures} $lags {
      lassign $figures lag count branch
      if {$branch ne "" && [dict exists $late_branches $branch]} {
        continue
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      if {$lag < 0} {
        set delay [clock_driver [$input getNet]]
        if {$delay eq "" || ![string match clock_leaf_delay_* [$delay getName]] || [llength [[$input getNet] getITerms]] != 2} {
          continue
        }
        remove_clock_buffer $delay
        set moved [expr {$moved - $step * $count / $registers}]
        incr removed
        incr changed
        continue
      }
      lassign [$driver getLocation] x y
      for {set index 0} {$index < round($lag / $step)} {incr index} {
        clock_cell $clock_delay_cell clock_leaf_delay_[incr ::clock_delay_buffers] [microns $x] [microns $y] \
          [$input getNet] [list $input]
        set moved [expr {$moved + $step * $count / $registers}]
        incr added
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  return [list $added $removed $moved]
}

# the nearest delay buffer of the tree script's branch balance above a clock driver, if any
proc branch_delay_above {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set inst [clock_driver [$input getNet]]
    if {$inst eq ""} {
      return ""
    }
    if {[string match clock_gate_delay_* [$inst getName]] || [string match clock_free_delay_* [$inst getName]]} {
      return $inst
    }
  }
  return ""
}

# a buffer of the tree leaves it, with its loads on its input net
proc remove_clock_buffer {inst} {
  set source [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {$iterm ne [$inst findITerm Y]} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc clock_spread {clock corner} {
  set times [concat {*}[dict values [clock_leaf_arrivals $clock $corner]]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}

# clock pins of the slices, by the net that drives them
proc slice_clock_nets {} {
  global block_master
  set nets {}
  foreach inst [macros_by_master $block_master] {
    set iterm [$inst findITerm core_clk]
    dict lappend nets [$iterm getNet] $iterm
  }
  return $nets
}

proc slice_pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/core_clk]
  set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk ss]
  return [expr {$arrival * [sta::time_sta_ui 1.0]}]
}

# The slices of a column share the net behind their column's tap, so they move together. Each column's
# pins go to the top's expected mean less the slice's own latency, by a BUFx12 a step at the slices' end
# of the net, or by giving back the last delay buffer there. The arrivals are read before the leaves change.
proc slice_clock_arrivals {} {
  set arrivals {}
  dict for {net iterms} [slice_clock_nets] {
    set times [lmap iterm $iterms {slice_pin_arrival $iterm}]
    dict set arrivals $net [list $iterms [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  return $arrivals
}

proc balance_slice_clocks {arrivals goal step} {
  global vt_main
  set changed 0
  dict for {net figures} $arrivals {
    lassign $figures iterms arrival
    set lag [expr {$goal - $arrival}]
    set driver [clock_driver $net]
    set names [lmap iterm $iterms {[$iterm getInst] getName}]
    if {$lag > $step / 2} {
      lassign [$driver getLocation] x y
      for {set index 0} {$index < round($lag / $step)} {incr index} {
        set name clock_slice_routed_[incr ::clock_slice_buffers]
        set buffer [clock_cell BUFx12_ASAP7_75t_$vt_main $name [microns $x] [microns $y] $net $iterms]
        set net [[$buffer findITerm Y] getNet]
        incr changed
      }
    } elseif {$lag < -$step / 2 && ([string match clock_slice_delay_* [$driver getName]]
        || [string match clock_slice_routed_* [$driver getName]])} {
      remove_clock_buffer $driver
      incr changed
    }
    stage_log [format "slices %s: clock pins %.1f ps, goal %.1f ps" [join $names ,] $arrival $goal]
  }
  return $changed
}

# Routed clock wires are slower than the placement estimate, and not alike in every branch, so every leaf
# is brought to the routed mean from both sides, and the slice pins to that mean less the slice latency and lead.
proc balance_routed_clocks {} {
  global clock_delay_routed clock_slice_routed
  set ::clock_delay_buffers 0
  set ::clock_slice_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_leaf_delay_(\d+)$} [$inst getName] -> index]} {
      set ::clock_delay_buffers [expr {max($::clock_delay_buffers, $index)}]
    }
    if {[regexp {^clock_slice_routed_(\d+)$} [$inst getName] -> index]} {
      set ::clock_slice_buffers [expr {max($::clock_slice_buffers, $index)}]
    }
  }
  lassign [clock_spread core_clk ss] mean earliest latest
  stage_log [format "core_clk on routed wires: mean %.1f ps, registers %+.1f to %+.1f ps" $mean $earliest $latest]
  set slice_arrivals [slice_clock_arrivals]
  lassign [balance_clock_leaves core_clk $mean $clock_delay_routed 1 -global_routing] added removed moved
  stage_log [format "core_clk rebalanced: %d leaf delay buffers added, %d removed, mean expected to move %+.1f ps" \
    $added $removed $moved]
  set slices [balance_slice_clocks $slice_arrivals [expr {$mean + $moved - [slice_clock_latency] - $::slice_clock_lead}] \
    $clock_slice_routed]
  return [expr {$added + $removed + $slices}]
}

# Hold repair gives up on some endpoints (RSZ-0064), mostly scan inputs behind a later gated branch and
# slice pins with the slice's own hold time. Each gets a small buffer ahead of its pin, one a round, while
# setup at the pin keeps the margin and the 40 ps that the buffer adds at SS. A hold cell would add over
# 150 ps at SS for 20 ps at FF. A call may ask more than zero hold slack of the endpoints that match a
# pattern.
proc mend_hold {rounds setup_margin {hold_target 0.0} {pattern *}} {
  global hold_mend_cell
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    # the paths are read before any timing query, which frees them
    set ends [lmap path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
        -sort_by_slack -slack_max $hold_target] {get_full_name [$path pin]}]
    set pins {}
    foreach name [lsort -unique $ends] {
      if {![string match $pattern $name]} {
        continue
      }
      set pin [get_pins $name]
      if {[get_property $pin slack_max] > $setup_margin + 40.0} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    estimate_parasitics -placement
    foreach pin $pins {
      set net [get_nets -of_objects $pin]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set name hold_mend_[incr ::hold_mend_buffers]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set location [list [microns $x] [microns $y]]
      if {[llength $loads] == 1} {
        insert_buffer -buffer_cell $hold_mend_cell -net $net -location $location -buffer_name $name \
          -net_name ${name}_net
      } else {
        insert_buffer -buffer_cell $hold_mend_cell -net $net -load_pins [list $pin] -location $location \
          -buffer_name $name -net_name ${name}_net
      }
      incr added
    }
    detailed_placement
    estimate_parasitics -placement
  }
  stage_log "hold: $added delay cells ahead of endpoints that repair left"
  return $added
}
set hold_mend_buffers 0
set hold_mend_cell BUFx2_ASAP7_75t_R

# Hold buffers along the spine stopped the last incremental route of the global route stage on GRT-0116.
# That route may congest, and the whole design is then routed again with the congestion iterations,
# which stops the stage on any overflow left.
# The full route that checks congestion moves the clock arrivals, which left hold misses of 15 ps at FF in
# top-12, so hold is repaired once more on its wires and routed incrementally. The endpoints that this
# repair leaves in trial top-H, the cluster ready ports into the slices' pins, had 66 to 76 ps of setup at
# SS, under the 100 ps that the mend asks, so a last mend takes them while setup keeps 10 ps after the
# 40 ps that its buffer adds at SS.
proc route_repairs {} {
  global hold_margin
  mend_hold 3 60.0
  global_route -end_incremental -allow_congestion
  route_overflow
  estimate_parasitics -global_routing
  global_route -start_incremental
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin 60 -verbose
  set_dont_use $delay_cells
  detailed_placement
  mend_hold 2 60.0
  mend_hold 2 10.0
  global_route -end_incremental -allow_congestion
}

# routing and finishing
set route_adjustment 0.25
set route_entry_setup_slack -20
set route_entry_hold_slack -5
set view_corners {SS TT FF}
