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

# Leaf clusters stay within 20 um, because the banks block M1 to M4 and a leaf that spans a bank pair is
# routed round it through the north or south band, which the builder's estimate does not see.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_$vt_main \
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
  set nearest ""
  set distance 0
  foreach entry $leaf_drivers {
    lassign [centre [lindex $entry 0]] leaf_x leaf_y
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

