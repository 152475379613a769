set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_main]

proc clock_buffer {name x y input_net {master ""}} {
  global block buffer_master
  if {$master eq ""} {
    set master $buffer_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The slice's budgets count from the mean of its registers, which need not lie midway between the clock
# tree paths of its view. The views stage writes that mean, and it must lie within those paths.
set view_text [read [open [lindex $block_views 0]]]
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view_text -> slice_early
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view_text -> slice_late
set slice_latency [slice_clock_latency]
if {$slice_latency < $slice_early || $slice_latency > $slice_late} {
  error "slice latency $slice_latency ps lies outside the view's clock tree paths, $slice_early to $slice_late ps"
}
stage_log "slice latency $slice_latency ps, view clock tree paths $slice_early to $slice_late ps"

# tap positions: the centre of each slice column, on the spine
set slices [macros_by_master $block_master]
set column_centres {}
for {set column 0} {$column < 4} {incr column} {
  set box [[lindex $slices $column] getBBox]
  lappend column_centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set spine_centre [expr {$die_height / 2}]
set middle [expr {([lindex $column_centres 1] + [lindex $column_centres 2]) / 2}]
set west_branch [expr {([lindex $column_centres 0] + [lindex $column_centres 1]) / 2}]
set east_branch [expr {([lindex $column_centres 2] + [lindex $column_centres 3]) / 2}]

# sinks of core_clk go to the tap of the nearest column, slices apart from registers
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_centres $column]) < abs($x - [lindex $column_centres $nearest])} {
      set nearest $column
    }
  }
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "slices" : "registers"}]
  dict lappend sinks $nearest,$kind $iterm
}

# registers of each column, those behind its clock gates too
set register_column {}
set register_gate {}
dict for {key iterms} $sinks {
  lassign [split $key ,] column kind
  if {$kind ne "registers"} {
    continue
  }
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
          dict set register_column [[$load getInst] getName] $column
          dict set register_gate [[$load getInst] getName] [$inst getName]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm QN] ne "NULL"} {
      dict set register_column [$inst getName] $column
    }
  }
}

# trunk from the east edge along the spine to its middle, with the branches and taps on the same strong buffer
set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]
set root_x [expr {$die_width - $core_margin - 3.0}]
set net [clock_buffer clock_trunk_0 $root_x $spine_centre $clock_net $trunk_master]
set repeats [expr {int(ceil(($root_x - $middle) / $clock_trunk_step))}]
for {set index 1} {$index <= $repeats} {incr index} {
  set x [expr {$root_x - ($root_x - $middle) * $index / $repeats}]
  set net [clock_buffer clock_trunk_$index $x $spine_centre $net $trunk_master]
}

# one branch each way from the middle and a tap at each column; a tap feeds its two slices directly
# and its registers through a buffer of their own
set register_nets {}
foreach branch [list $west_branch $east_branch] columns {{0 1} {2 3}} side {west east} {
  set branch_net [clock_buffer clock_branch_$side $branch $spine_centre $net $trunk_master]
  foreach column $columns {
    set x [lindex $column_centres $column]
    set tap_net [clock_buffer clock_tap_$column $x $spine_centre $branch_net $trunk_master]
    # Each slice pin gets a driver of its own beside it, in the spine. Fed straight from the tap, the pins
    # saw 118 to 165 ps of slew over the wire to them, while the slice's view states its latency for a sharp
    # edge: in context its registers came 18 to 22 ps later at SS and 9 to 11 ps at FF than the view says,
    # and the wire, whose delay shrinks less from SS to FF than a buffer's, left the slices of the columns
    # without slice delay buffers up to 26 ps late at FF (runs/top_clock_context.rst).
    foreach iterm [dict get $sinks $column,slices] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set pin_x [microns $pin_x]
      set pin_y [microns $pin_y]
      set driver_y [expr {$pin_y < $spine_centre ? $pin_y + $clock_driver_offset : $pin_y - $clock_driver_offset}]
      set driver_net [clock_buffer clock_slice_driver_[[$iterm getInst] getName] $pin_x $driver_y $tap_net \
        $trunk_master]
      $iterm disconnect
      $iterm connect $driver_net
    }
    set register_net [clock_buffer clock_registers_$column $x $spine_centre $tap_net]
    foreach iterm [dict get $sinks $column,registers] {
      $iterm disconnect
      $iterm connect $register_net
    }
    lappend register_nets $register_net
  }
}

# the tree builder takes the register nets, every gated net and the other clocks' roots,
# and nothing above them
set tree_nets [lmap net $register_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port {cfg_clk tck} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_$vt_main \
  -buf_list [list BUFx4_ASAP7_75t_$vt_main BUFx8_ASAP7_75t_$vt_main BUFx12_ASAP7_75t_$vt_main] \
  -sink_clustering_enable -repair_clock_nets

# each column's registers must lag its slices' clock pins by the slice's own latency, and every column
# must meet one mean; buffers are added at the root of a column's registers or ahead of its slices
proc delay_loads {net loads name x y} {
  set output [clock_buffer $name $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# mean latency at SS of each column's registers and of its slices' clock pins
proc column_arrivals {{corner ss}} {
  global register_column slices
  set scale [sta::time_sta_ui 1.0]
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists $register_column $name]} {
      dict lappend times [dict get $register_column $name] [expr {[dict get $corners $corner] * $scale}]
    }
  }
  set arrivals {}
  for {set column 0} {$column < 4} {incr column} {
    set pins {}
    foreach slice [list [lindex $slices $column] [lindex $slices [expr {$column + 4}]]] {
      set pin [get_pins [$slice getName]/core_clk]
      lappend pins [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk $corner]
    }
    lappend arrivals [list [mean [dict get $times $column]] [expr {[mean $pins] * $scale}]]
  }
  return $arrivals
}

# cfg_clk and tck have too few registers for the builder's sink clustering, so a leaf of theirs can
# span over 100 um. Every leaf is split into cells of the grid below, each behind a buffer of its own,
# which adds one buffer to every register of the clock alike. A clock gate is passed, not split.
proc split_leaves {root grid} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      if {$pin eq "A" && [$inst findITerm Y] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "CLK"} {
        dict lappend leaves $net $load
      }
    }
  }
  set added 0
  dict for {net loads} $leaves {
    set cells {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set x [microns $x]
      set y [microns $y]
      dict lappend cells [list [expr {int(floor($x / $grid))}] [expr {int(floor($y / $grid))}]] [list $load $x $y]
    }
    foreach members [dict values $cells] {
      set xs [lmap member $members {lindex $member 1}]
      set ys [lmap member $members {lindex $member 2}]
      delay_loads $net [lmap member $members {lindex $member 0}] clock_leaf_[incr ::leaf_buffers] \
        [mean $xs] [mean $ys]
      incr added
    }
  }
  return $added
}
set leaf_buffers 0
foreach port {cfg_clk tck} {
  stage_log "$port: [split_leaves [[$block findBTerm $port] getNet] 20.0] leaf buffers"
}
estimate_parasitics -placement

# mean latency at SS of each column's free registers and of each clock gate's registers
proc branch_arrivals {} {
  global register_column register_gate
  set scale [sta::time_sta_ui 1.0]
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {![dict exists $register_column $name]} {
      continue
    }
    set gate [expr {[dict exists $register_gate $name] ? [dict get $register_gate $name] : ""}]
    dict lappend times [list [dict get $register_column $name] $gate] [expr {[dict get $corners ss] * $scale}]
  }
  return [dict map {key values} $times {mean $values}]
}

# the pin on a column's register net through which a clock pin is fed
proc root_load {iterm root} {
  set load $iterm
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne $root} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [set load [$driver findITerm A]] eq "NULL"} {
      return ""
    }
    set net [$load getNet]
  }
  return $load
}

# The builder does not balance a column's free registers against its gated branches, so they come out
# early by a gate and its tree. Each early branch is delayed to the latest of its column, the free
# registers at their own subtree root and a gated branch ahead of its gate's CLK pin.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set free_loads {}
set gate_loads {}
dict for {name column} $register_column {
  set inst [$block findInst $name]
  set root [lindex $register_nets $column]
  if {[dict exists $register_gate $name]} {
    set load [root_load [[$block findInst [dict get $register_gate $name]] findITerm CLK] $root]
    dict set gate_loads $column $load 1
  } else {
    set load [root_load [$inst findITerm CLK] $root]
    dict set free_loads $column $load 1
  }
}
set free_nets {}
for {set column 0} {$column < 4} {incr column} {
  set shared [expr {[dict exists $gate_loads $column] ? [dict keys [dict get $gate_loads $column]] : {}}]
  set loads {}
  if {[dict exists $free_loads $column]} {
    foreach load [dict keys [dict get $free_loads $column]] {
      if {$load ne "" && $load ni $shared} {
        lappend loads $load
      }
    }
  }
  dict set free_nets $column [list [lindex $register_nets $column] $loads]
}

# the goal of each column is fixed at the start, so that no branch is chased upwards
set arrivals [branch_arrivals]
set latest {}
dict for {key arrival} $arrivals {
  set column [lindex $key 0]
  if {![dict exists $latest $column] || $arrival > [dict get $latest $column]} {
    dict set latest $column $arrival
  }
}
set branch_tolerance 10.0
set branch_buffers {}
set gate_delays 0
for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {key arrival} $arrivals {
    lassign $key column gate
    if {[dict get $latest $column] - $arrival <= $branch_tolerance} {
      continue
    }
    set x [lindex $column_centres $column]
    if {$gate eq ""} {
      lassign [dict get $free_nets $column] net loads
      if {[llength $loads] == 0} {
        continue
      }
      set net [delay_loads $net $loads clock_free_delay_${column}_$round $x $spine_centre]
      dict set free_nets $column [list $net $loads]
    } else {
      set pin [[$block findInst $gate] findITerm CLK]
      lassign [$pin getAvgXY] found pin_x pin_y
      delay_loads [$pin getNet] [list $pin] clock_gate_delay_$gate_delays [microns $pin_x] [microns $pin_y]
      incr gate_delays
    }
    dict incr branch_buffers $column
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  set arrivals [branch_arrivals]
}
for {set column 0} {$column < 4} {incr column} {
  set free [expr {[dict exists $arrivals [list $column ""]] ? [dict get $arrivals [list $column ""]] : 0.0}]
  set gated [lmap {key arrival} $arrivals {expr {[lindex $key 0] == $column && [lindex $key 1] ne "" ? $arrival : [continue]}}]
  stage_log [format "column %d: free registers %.1f ps, gated %s ps, %d delay buffers" $column $free \
    [expr {[llength $gated] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]] : "none"}] \
    [expr {[dict exists $branch_buffers $column] ? [dict get $branch_buffers $column] : 0}]]
}

set goal 0.0
foreach arrival [column_arrivals] {
  lassign $arrival registers pins
  set goal [expr {max($goal, $registers, $pins + $slice_latency + $slice_clock_lead)}]
}
set step_tolerance 12.0
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_centres $column]
  set register_net [lindex $register_nets $column]
  set slice_net [[[$block findInst clock_tap_$column] findITerm Y] getNet]
  for {set added 0} {$added < 24} {incr added} {
    lassign [lindex [column_arrivals] $column] registers pins
    if {$goal - $registers > $step_tolerance} {
      set loads [lmap iterm [$register_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set register_net [delay_loads $register_net $loads clock_delay_${column}_$added $x $spine_centre]
    } elseif {$goal - $slice_latency - $slice_clock_lead - $pins > $step_tolerance} {
      set loads [lmap iterm [$slice_net getITerms] {
        expr {[string match clock_slice_driver_* [[$iterm getInst] getName]] && [$iterm isInputSignal] ? $iterm : [continue]}}]
      set slice_net [delay_loads $slice_net $loads clock_slice_delay_${column}_$added $x $spine_centre]
    } else {
      break
    }
    estimate_parasitics -placement
  }
  stage_log [format "column %d: registers %.1f ps, slice pins %.1f ps, slice latency %.1f ps, %d delay buffers" \
    $column $registers $pins $slice_latency $added]
}

# the same balance at FF, where the slices' latency is that of their FF view
set slice_latency_ff [slice_clock_latency ff]
for {set column 0} {$column < 4} {incr column} {
  lassign [lindex [column_arrivals ss] $column] registers pins
  lassign [lindex [column_arrivals ff] $column] registers_ff pins_ff
  stage_log [format "column %d: slice registers less own registers %+.1f ps at SS, %+.1f ps at FF" $column \
    [expr {$pins + $slice_latency - $registers}] [expr {$pins_ff + $slice_latency_ff - $registers_ff}]]
}

# far registers, then every early leaf up to the goal
set clock_local_buffers 0
set clock_delay_buffers 0
stage_log "core_clk: [localize_clock_loads core_clk $clock_leaf_reach] local buffers"
estimate_parasitics -placement
lassign [balance_clock_leaves core_clk $goal $clock_delay_placed 8 -placement] added
lassign [clock_spread core_clk ss] mean earliest latest
stage_log [format "core_clk: %d leaf delay buffers, goal %.1f ps, mean %.1f ps, registers %+.1f to %+.1f ps" \
  $added $goal $mean $earliest $latest]

# cfg_clk is timed with core_clk, so its registers meet the same mean
set cfg_net [[$block findBTerm cfg_clk] getNet]
set core_mean [mean_clock_arrival core_clk ss]
for {set added 0} {$added < 24} {incr added} {
  set cfg_mean [mean_clock_arrival cfg_clk ss]
  if {$core_mean - $cfg_mean <= $step_tolerance} {
    break
  }
  set loads [lmap iterm [$cfg_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [[lindex $loads 0] getAvgXY] found x y
  set cfg_net [delay_loads $cfg_net $loads cfg_clock_delay_$added [microns $x] [microns $y]]
  estimate_parasitics -placement
}
stage_log [format "cfg_clk: registers %.1f ps against core_clk %.1f ps, %d delay buffers" $cfg_mean $core_mean $added]
