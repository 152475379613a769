source [file join [file dirname [info script]] .. flow lib session.tcl]
suppress_message ORD 2011

# Registers that drive a port or a wire between two instances are named after that wire, so
# each is given the instance that drives the wire in the RTL. An index divided by the element
# width gives the element of a packed array, which names the instance.
set owner_rules(quarry_slice) {
  {^bist_} u_bist
  {^(clear_mask|clear_word|live_pass|frozen_pass|page_)} u_walker
  {^(clear_room|fill_busy|map_)} u_tracker
  {^(cluster_request_|read_)} u_requester
  {^config_descriptor_data} u_descriptors
  {^(config_descriptor_index|descriptor_write_|status_)} u_registers
  {^half_} u_coalescer
  {^drain_} u_bank_buffer
  {^capture_} quarry_slice
}
set owner_rules(quarry_mce) {
  {^(access_read_data|core_reset_seen|config_)} u_config_bridge
  {^(access_|axi_|bist_request|capture_request|slice_enable)} u_axi_lite
  {^(capture_|column_bist_start|macro_done|macro_fail|sequence_number|bist_|freeze_|slice_freeze_|start_answer|tap_acknowledge)} u_freeze
  {^(tap_request|tdo)} u_tap
  {^drain_} u_drain_node6
  {^node_data\[([0-9]+)\]} {u_drain_node 256 0}
  {^node_header\[([0-9]+)\]} {u_drain_node 32 0}
  {^stage_data\[([0-9]+)\]} {u_drain_stage 256 2}
  {^stage_header\[([0-9]+)\]} {u_drain_stage 32 2}
  {^(core_reset|g_column\[[0-3]\]\.core_reset_copy)_reg} quarry_mce
}

# cells that the flow adds after synthesis
set flow_groups {
  {^(clkbuf|clkload|delaybuf|clock_|cfg_clock_delay)} {clock tree}
  {^hold[0-9]+$|^hold_(mend|pin)_[0-9]+$} {hold buffers}
  {^(input|output)[0-9]+$|^scan_(in|out)_buffer} {port buffers}
  {^scan_lockup} {lock-up latches}
  {^(place|rebuffer|wire|split|clone|max_length|eco_slew_buffer|load_slew)[0-9]+$} {repair buffers}
}

# rows that hold several instances of one module
set row_groups {
  {^u_bank[0-9]$|^u_dirty_map$} {``u_bank0`` to ``u_bank3``, ``u_dirty_map``}
  {^u_drain_node[0-9]$} {``u_drain_node0`` to ``u_drain_node6``}
  {^u_drain_stage[0-9]$} {``u_drain_stage2``, ``u_drain_stage3``}
  {^u_(core|cfg)_reset_synchronizer$} {``u_core_reset_synchronizer``, ``u_cfg_reset_synchronizer``}
}

proc row_of {unit} {
  global row_groups
  foreach {pattern row} $row_groups {
    if {[regexp $pattern $unit]} {
      return $row
    }
  }
  return "``$unit``"
}

# unit of a named cell, or "logic" for a gate that synthesis left unnamed
proc classify {name} {
  global owner_rules flow_groups design_name
  if {[regexp {^_[0-9]+_} $name]} {
    return logic
  }
  foreach {pattern group} $flow_groups {
    if {[regexp $pattern $name]} {
      return [list flow $group]
    }
  }
  if {[regexp {^(u_[a-z0-9_]+)(\.|$)} $name -> unit]} {
    return [list unit [row_of $unit]]
  }
  foreach {pattern owner} $owner_rules($design_name) {
    if {[regexp $pattern $name -> index]} {
      if {[llength $owner] == 3} {
        lassign $owner prefix width first
        set owner $prefix[expr {$first + $index / $width}]
      }
      if {$owner eq $design_name} {
        return [list unit "``$design_name`` module"]
      }
      return [list unit [row_of $owner]]
    }
  }
  return [list unit "``$design_name`` (unmatched)"]
}

proc signal_cell {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc majority {labels} {
  set counts {}
  foreach label $labels {
    dict incr counts $label
  }
  set best {}
  set most 0
  foreach label [lsort [dict keys $counts]] {
    if {[dict get $counts $label] > $most} {
      set best $label
      set most [dict get $counts $label]
    }
  }
  return $best
}

# cells and area by row of one block, without taps, fill and decap
proc unit_sizes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  set flops {}
  set seeds {}
  set label {}
  set group {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
      if {[regexp {^(u_bank[0-9]|u_dirty_map)\.} $name -> unit]} {
        dict set label $inst [row_of $unit]
        lappend seeds $inst
      }
      continue
    }
    if {![signal_cell $master]} {
      continue
    }
    dict set cells $inst [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      dict set flops $inst 1
    }
    lassign [classify $name] kind row
    if {$kind eq "unit"} {
      dict set label $inst $row
      lappend seeds $inst
    } elseif {$kind eq "flow"} {
      dict set group $inst $row
    }
  }

  # drivers and loads of every signal net
  set fanin {}
  set fanout {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    foreach load $loads {
      dict lappend fanin $load {*}$drivers
    }
    foreach driver $drivers {
      dict lappend fanout $driver {*}$loads
    }
  }

  # An unnamed gate goes with the unit whose registers it feeds, the nearest registers deciding
  # and the majority of its loads breaking ties. Flow buffers pass the label through.
  set distance {}
  foreach seed $seeds {
    dict set distance $seed 0
  }
  set queue $seeds
  for {set position 0} {$position < [llength $queue]} {incr position} {
    set inst [lindex $queue $position]
    set next [expr {[dict get $distance $inst] + 1}]
    foreach driver [expr {[dict exists $fanin $inst] ? [dict get $fanin $inst] : {}}] {
      if {![dict exists $distance $driver]} {
        dict set distance $driver $next
        lappend queue $driver
        set labels {}
        foreach load [dict get $fanout $driver] {
          if {[dict exists $label $load]} {
            lappend labels [dict get $label $load]
          }
        }
        dict set label $driver [majority $labels]
      }
    }
  }

  # gates that feed only ports or slices go with the unit that drives them
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst area} $cells {
      if {[dict exists $label $inst] || ![dict exists $fanin $inst]} {
        continue
      }
      set labels {}
      foreach driver [dict get $fanin $inst] {
        if {[dict exists $label $driver]} {
          lappend labels [dict get $label $driver]
        }
      }
      if {[llength $labels] > 0} {
        dict set label $inst [majority $labels]
        set changed 1
      }
    }
  }

  set sizes {}
  dict for {inst area} $cells {
    if {[dict exists $group $inst]} {
      set row [dict get $group $inst]
    } elseif {[dict exists $label $inst]} {
      set row [dict get $label $inst]
    } elseif {[string match TIE* [[$inst getMaster] getName]]} {
      set row {tie cells at ports}
    } else {
      set row unattributed
    }
    dict update sizes $row entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0 0}}] count total registers
      set entry [list [incr count] [expr {$total + $area}] [expr {$registers + [dict exists $flops $inst]}]]
    }
  }
  return $sizes
}

# synthesis netlist in this session's database, routed layout in a second one
set netlist $build_dir/synth.v
set layout $build_dir/06_final.odb
read_physical_views
read_verilog $netlist
link_design $design_name
set synthesis [unit_sizes [ord::get_db_block]]
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $layout
set routed [unit_sizes [[$routed_db getChip] getBlock]]

set flow_rows [concat [lmap {pattern group} $flow_groups {set group}] {{tie cells at ports} unattributed}]
set unit_rows [lsort [lmap row [lsort -unique [concat [dict keys $synthesis] [dict keys $routed]]] {
  expr {$row in $flow_rows ? [continue] : $row}
}]]
puts "synthesis $netlist"
puts "routed    $layout"
set format "%-70s %9s %9s %9s %9s %9s"
set rule [format $format [string repeat = 70] {*}[lrepeat 5 =========]]
puts $rule
puts [format $format Unit Flops Synthesis Synthesis Routed Routed]
puts [format $format "" "" cells um2 cells um2]
puts $rule
set totals {0 0 0.0 0 0.0}
foreach row [concat $unit_rows $flow_rows] {
  lassign [expr {[dict exists $synthesis $row] ? [dict get $synthesis $row] : {0 0.0 0}}] synthesis_cells synthesis_area flops
  lassign [expr {[dict exists $routed $row] ? [dict get $routed $row] : {0 0.0 0}}] routed_cells routed_area
  if {$synthesis_cells == 0 && $routed_cells == 0} {
    continue
  }
  set figures [list $flops $synthesis_cells $synthesis_area $routed_cells $routed_area]
  set totals [lmap total $totals figure $figures {expr {$total + $figure}}]
  puts [format $format $row [expr {$flops ? $flops : ""}] $synthesis_cells [format %.1f $synthesis_area] \
    $routed_cells [format %.1f $routed_area]]
}
lassign $totals flops synthesis_cells synthesis_area routed_cells routed_area
puts [format $format Total $flops $synthesis_cells [format %.1f $synthesis_area] $routed_cells [format %.1f $routed_area]]
puts $rule
