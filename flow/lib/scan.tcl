proc scan_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# DFFHQNx<n> becomes SDFHx<n> of the same flavour, scan enable on the scan_en net.
# SI follows D until the chains are stitched after global placement, so that no
# scan input floats and the placer sees no scan nets.
proc swap_scan_flops {enable_port excluded} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    if {[scan_excluded $name $excluded]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect [dict get $nets D]
    incr swapped
  }
  return $swapped
}

# the port a clock pin is fed from, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set next [$driver findITerm $input]
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# one chain's flops run north along its west half and back south along its east half,
# so that both ends stay on the same side
proc chain_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# a buffer between a scan port and its chain, placed at the port, as buffer_ports gives the other ports
proc port_buffer {bterm name master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  return [list $buffer $net]
}

# flops are taken clock by clock in x order and cut into chains of equal length; a chain that
# passes from one clock to the next gets a lock-up latch clocked like the flop before it
proc stitch_scan_chains {first count latch_master buffer_master} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }
  }
  set ordered {}
  foreach clock [lsort [dict keys $domains]] {
    set flops [dict get $domains $clock]
    foreach entry [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]] {
      lappend ordered [list [lindex $entry 0] $clock]
    }
  }
  set total [llength $ordered]
  set latch [[ord::get_db] findMaster $latch_master]
  set latches 0
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set flops {}
    foreach clock [lsort -unique [lmap member $members {lindex $member 1}]] {
      lappend flops {*}[chain_order [lmap member $members {expr {[lindex $member 1] eq $clock ? [lindex $member 0] : [continue]}}]]
    }
    set port_index [expr {$first + $chain}]
    set scan_in [$block findBTerm scan_in\[$port_index\]]
    lassign [port_buffer $scan_in scan_in_buffer_$port_index $buffer_master] buffer previous_net
    [$buffer findITerm A] connect [$scan_in getNet]
    [$buffer findITerm Y] connect $previous_net
    set previous_clock ""
    set previous_inst ""
    foreach inst $flops {
      set clock [clock_source [$inst findITerm CLK]]
      if {$previous_inst ne "" && $clock ne $previous_clock} {
        set lockup [odb::dbInst_create $block $latch scan_lockup_$latches]
        $lockup setLocation [[$previous_inst getBBox] xMin] [[$previous_inst getBBox] yMin]
        $lockup setPlacementStatus PLACED
        [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous_net
        set previous_net [output_net $lockup Q]
        incr latches
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [output_net $inst QN]
      set previous_clock $clock
      set previous_inst $inst
    }
    set scan_out [$block findBTerm scan_out\[$port_index\]]
    lassign [port_buffer $scan_out scan_out_buffer_$port_index $buffer_master] buffer net
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $net
    $scan_out disconnect
    $scan_out connect $net
    lappend lengths [llength $flops]
  }

  # the ties that held the scan inputs and the RTL's scan outputs low now drive nothing
  set ties 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr ties
    }
  }
  return "chains of $lengths flops, $latches lock-up latches, $ties unloaded ties removed"
}
