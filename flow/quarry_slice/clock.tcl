# memories leave the core clock before the tree, so that the builder puts them on no tree of their own
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[regexp {clk$} [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend memory_clock_pins $pin
      $pin disconnect
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_main]

proc clock_buffer {name x y input_net} {
  global block buffer_master dbu
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc delay_loads {net loads name x y} {
  set output [clock_buffer $name $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# column A lies between banks 0 and 1, column B between banks 2 and 3
set banks [macros_by_master fakeram_256x128]
set bank_boxes [lmap bank $banks {$bank getBBox}]
set column_edges [list \
  [microns [[lindex $bank_boxes 0] xMax]] [microns [[lindex $bank_boxes 1] xMin]] \
  [microns [[lindex $bank_boxes 2] xMax]] [microns [[lindex $bank_boxes 3] xMin]]]
set column_centres [list \
  [expr {([lindex $column_edges 0] + [lindex $column_edges 1]) / 2}] \
  [expr {([lindex $column_edges 2] + [lindex $column_edges 3]) / 2}]]
set south_band [expr {[microns [[lindex $bank_boxes 0] yMin]] - $macro_halo - 2.0}]
set clock_net [[$block findBTerm core_clk] getNet]
set split_x [microns [[[$block findBTerm core_clk] getBBox] xMin]]

# A clock gate whose registers all lie in the other column is moved to them. A gate with registers in both
# columns gets a copy, on the same enable, for the registers of the column it is not in.
set moved_gates 0
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {0 {} 1 {}}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      dict lappend loads [expr {[microns $x] < $split_x ? 0 : 1}] [list $load [microns $x] [microns $y]]
    }
  }
  lassign [centre $inst] gate_x gate_y
  set own [expr {[microns $gate_x] < $split_x ? 0 : 1}]
  set others [dict get $loads [expr {1 - $own}]]
  if {[llength $others] == 0} {
    continue
  }
  set x [mean [lmap entry $others {lindex $entry 1}]]
  set y [mean [lmap entry $others {lindex $entry 2}]]
  if {[llength [dict get $loads $own]] == 0} {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    incr moved_gates
    continue
  }
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_[expr {$own ? "a" : "b"}]]
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ne "GCLK" && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $name] connect [$iterm getNet]
    }
  }
  set gated [odb::dbNet_create $block [$copy getName]_net]
  $gated setSigType CLOCK
  [$copy findITerm GCLK] connect $gated
  foreach entry $others {
    set load [lindex $entry 0]
    $load disconnect
    $load connect $gated
  }
  incr gate_copies
}
stage_log "$moved_gates clock gates moved to their registers, $gate_copies copied"

# The root is split in the south band into one net per column, so that no tree below it spans the banks.
# A sink goes to the column on its side of the clock pin, clock gates included.
set column_nets {}
set register_column {}
set register_gate {}
foreach column {0 1} side {a b} {
  lappend column_nets [clock_buffer clock_column_$side [lindex $column_centres $column] $south_band $clock_net]
}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [string match clock_column_* [[$iterm getInst] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set column [expr {[microns $x] < $split_x ? 0 : 1}]
  $iterm disconnect
  $iterm connect [lindex $column_nets $column]
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
        dict set register_column [[$load getInst] getName] $column
        dict set register_gate [[$load getInst] getName] [$inst getName]
      }
    }
  } else {
    dict set register_column [$inst getName] $column
  }
}

# Leaf clusters stay within 20 um, because a leaf that spans a bank pair is routed round it through the
# north or south band, which the builder's estimate does not see.
set tree_nets [lmap net $column_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf BUFx12_ASAP7_75t_$vt_main \
  -buf_list [list BUFx4_ASAP7_75t_$vt_main BUFx8_ASAP7_75t_$vt_main BUFx12_ASAP7_75t_$vt_main] \
  -sink_clustering_enable -sink_clustering_max_diameter 20 -sink_clustering_size 20 -balance_levels \
  -obstruction_aware -repair_clock_nets

# each memory hangs on the leaf buffer of the free register tree that is nearest to its clock pin,
# never on a gated branch
set leaf_drivers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set feeds_registers 0
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      set feeds_registers 1
      break
    }
  }
  set driver $inst
  while {$feeds_registers && $driver ne ""} {
    set input [[$driver findITerm A] getNet]
    set driver ""
    foreach pin [$input getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set feeds_registers 0
    }
  }
  if {$feeds_registers} {
    lappend leaf_drivers [list $inst $net]
  }
}
foreach pin $memory_clock_pins {
  lassign [$pin getAvgXY] found x y
  set side [expr {[microns $x] < $split_x}]
  set nearest ""
  set distance 0
  foreach entry $leaf_drivers {
    lassign [centre [lindex $entry 0]] leaf_x leaf_y
    if {([microns $leaf_x] < $split_x) != $side} {
      continue
    }
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest [lindex $entry 1]
      set distance $d
    }
  }
  $pin connect $nearest
  stage_log "[[$pin getInst] getName]/clk on [$nearest getName], [format %.1f [microns $distance]] um from its driver"
}

# A buffer beside each chosen leaf drives the long wire to its memory, so that the leaf's own registers, the
# cluster port registers among them, do not see that wire.
set memory_clock_buffers 0
foreach pin $memory_clock_pins {
  set net [$pin getNet]
  set leaf ""
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      set leaf [$load getInst]
    }
  }
  lassign [centre $leaf] leaf_x leaf_y
  set memory_name [[$pin getInst] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$vt_main -net [$net getName] \
    -load_pins [get_pins [string map {\\ ""} $memory_name]/[[$pin getMTerm] getName]] \
    -location [list [microns $leaf_x] [microns $leaf_y]] -buffer_name clkbuf_memory -net_name clknet_memory
  incr memory_clock_buffers
}
stage_log "$memory_clock_buffers memory clock buffers"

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

proc log_branches {label} {
  set arrivals [branch_arrivals]
  foreach column {0 1} side {A B} {
    set free [expr {[dict exists $arrivals [list $column ""]] ? [dict get $arrivals [list $column ""]] : 0.0}]
    set gated [lmap {key arrival} $arrivals {expr {[lindex $key 0] == $column && [lindex $key 1] ne "" ? $arrival : [continue]}}]
    stage_log [format "%s, column %s: free registers %.1f ps, gated %.1f to %.1f ps" $label $side $free \
      [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated]]
  }
}

# the pin on a column net through which a clock pin is fed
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
# early by a gate and its tree. Each early branch is delayed, the free registers at their own subtree root
# and a gated branch ahead of its gate's CLK pin.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set free_loads {}
set gate_loads {}
dict for {name column} $register_column {
  set inst [$block findInst $name]
  set root [lindex $column_nets $column]
  if {[dict exists $register_gate $name]} {
    set load [root_load [[$block findInst [dict get $register_gate $name]] findITerm CLK] $root]
    dict set gate_loads $column $load 1
  } else {
    set load [root_load [$inst findITerm CLK] $root]
    dict set free_loads $column $load 1
  }
}
set free_nets {}
foreach column {0 1} {
  set shared [expr {[dict exists $gate_loads $column] ? [dict keys [dict get $gate_loads $column]] : {}}]
  set loads {}
  if {[dict exists $free_loads $column]} {
    foreach load [dict keys [dict get $free_loads $column]] {
      if {$load ne "" && $load ni $shared} {
        lappend loads $load
      }
    }
  }
  dict set free_nets $column [list [lindex $column_nets $column] $loads]
}

log_branches "built"

# Both columns meet one goal, the latest branch at the start, so that no branch is chased upwards. The
# column roots themselves are not delayed, because a column's mean is set by its free registers.
set arrivals [branch_arrivals]
set goal [tcl::mathfunc::max {*}[dict values $arrivals]]
set branch_tolerance 10.0
set free_delays 0
set gate_delays 0
for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {key arrival} $arrivals {
    lassign $key column gate
    if {$goal - $arrival <= $branch_tolerance} {
      continue
    }
    if {$gate eq ""} {
      lassign [dict get $free_nets $column] net loads
      if {[llength $loads] == 0} {
        continue
      }
      set net [delay_loads $net $loads clock_free_delay_${column}_$round [lindex $column_centres $column] \
        $south_band]
      dict set free_nets $column [list $net $loads]
      incr free_delays
    } else {
      set pin [[$block findInst $gate] findITerm CLK]
      lassign [$pin getAvgXY] found pin_x pin_y
      delay_loads [$pin getNet] [list $pin] clock_gate_delay_$gate_delays [microns $pin_x] [microns $pin_y]
      incr gate_delays
    }
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  set arrivals [branch_arrivals]
}

# A register that the builder hangs on an upper level of its tree comes out far ahead of its branch, so it
# gets a buffer of its own at its clock pin.
set register_delays 0
for {set round 0} {$round < 3} {incr round} {
  set early {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {$goal - [dict get $corners ss] * [sta::time_sta_ui 1.0] > 30.0} {
      lappend early [sta::sta_to_db_pin $pin]
    }
  }
  if {[llength $early] == 0 || [llength $early] > 40} {
    break
  }
  foreach iterm $early {
    lassign [$iterm getAvgXY] found x y
    delay_loads [$iterm getNet] [list $iterm] clock_register_delay_$register_delays [microns $x] [microns $y]
    incr register_delays
  }
  estimate_parasitics -placement
}
stage_log [format "goal %.1f ps, delay buffers: %d free, %d gated, %d single registers" $goal $free_delays \
  $gate_delays $register_delays]
log_branches "after balancing"
