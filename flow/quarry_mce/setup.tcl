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
set clock_delay_cell BUFx2_ASAP7_75t_$vt_main
set clock_local_cell BUFx4_ASAP7_75t_$vt_main
set clock_leaf_reach 40.0
# a BUFx2 ahead of a leaf buffer, at SS, as estimated before and after routing
set clock_delay_placed 25.0
set clock_delay_routed 45.0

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
# goal, and a late leaf gives back the delay buffers of its own. That evens out the gated branches and the
# far corners of each subtree, which the tree builder balances only on its own wire model. On routed wires
# one round is taken at a time, since the new buffers are timed right only once they are routed.
proc balance_clock_leaves {clock goal step rounds parasitics} {
  global clock_delay_cell
  set added 0
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics $parasitics
    set lags {}
    dict for {net times} [clock_leaf_arrivals $clock ss] {
      set lag [expr {$goal - [tcl::mathop::+ {*}$times] / [llength $times]}]
      set driver [clock_driver $net]
      if {abs($lag) > $step / 2 && $driver ne ""} {
        dict set lags $driver $lag
      }
    }
    if {[dict size $lags] == 0} {
      break
    }
    # A change to the netlist under global route parasitics stops the next repair_design with EST-0104,
    # so the estimate goes back to placement first.
    estimate_parasitics -placement
    set changed 0
    dict for {driver lag} $lags {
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
        set source [[$delay findITerm A] getNet]
        set output [$input getNet]
        $input disconnect
        $input connect $source
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        incr removed
        incr changed
        continue
      }
      lassign [$driver getLocation] x y
      for {set count 0} {$count < round($lag / $step)} {incr count} {
        clock_cell $clock_delay_cell clock_leaf_delay_[incr ::clock_delay_buffers] [microns $x] [microns $y] \
          [$input getNet] [list $input]
        incr added
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  return [list $added $removed]
}

proc clock_spread {clock corner} {
  set times [concat {*}[dict values [clock_leaf_arrivals $clock $corner]]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
}

# routed clock wires are slower than the placement estimate, and not alike in every branch, so the early
# leaves are brought up to the routed mean
proc balance_routed_clocks {} {
  global clock_delay_routed
  set ::clock_delay_buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_leaf_delay_(\d+)$} [$inst getName] -> index]} {
      set ::clock_delay_buffers [expr {max($::clock_delay_buffers, $index)}]
    }
  }
  lassign [clock_spread core_clk ss] mean earliest latest
  stage_log [format "core_clk on routed wires: mean %.1f ps, registers %+.1f to %+.1f ps" $mean $earliest $latest]
  lassign [balance_clock_leaves core_clk $mean $clock_delay_routed 1 -global_routing] added removed
  stage_log "core_clk rebalanced: $added leaf delay buffers added, $removed removed"
  return [expr {$added + $removed}]
}

# routing and finishing
set route_adjustment 0.25
set route_entry_setup_slack -20
set route_entry_hold_slack -5
set view_corners {SS TT FF}
