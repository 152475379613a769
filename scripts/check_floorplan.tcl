set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set misses {}

proc miss {text} {
  global misses
  puts "MISS $text"
  lappend misses $text
}

proc pass {text} {
  puts "ok   $text"
}

# scan inputs, lock-up latches and scan outputs that a net reaches directly or through buffers
# Hold repair puts HB cells into the routed chains, so they are followed like buffers.
proc chain_successors {net} {
  set flops {}
  set latches {}
  set outputs {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend outputs [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend flops $inst
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend latches $inst
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $latches $outputs]
}

if {$database eq "" || ![file exists $database]} {
  puts "MISS database '$database' not found"
  exit 1
}
if {[catch {
  source [file join [file dirname [info script]] .. flow lib session.tcl]
  source $flow_dir/lib/scan.tcl
} message]} {
  puts "MISS flow settings could not be read: $message"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization of the free area, standard cells over the core less macros and their halos
set utilization_tolerance 0.03
set halo_dbu [expr {round($macro_halo * $dbu)}]
set utilization [expr {[cell_area $block] / [free_area $block $halo_dbu]}]
if {![info exists utilization_target]} {
  pass [format "utilization %.3f, no target at this level" $utilization]
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss [format "utilization %.3f against %.2f +/- %.2f" $utilization $utilization_target $utilization_tolerance]
} else {
  pass [format "utilization %.3f against %.2f +/- %.2f" $utilization $utilization_target $utilization_tolerance]
}

# keep-outs around every macro: a halo, and no row or cell inside it
set macros [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list [$inst getName] $inst] : [continue]}
}]]
if {[llength $macros] == 0} {
  miss "no macros found"
}
foreach pair $macros {
  lassign $pair name inst
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    miss "macro $name has no halo"
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if {[$halo $side] < $halo_dbu} {
      miss "macro $name halo $side is [expr {[$halo $side] / double($dbu)}] um, under $macro_halo"
    }
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_dbu}]
  set y1 [expr {[$box yMin] - $halo_dbu}]
  set x2 [expr {[$box xMax] + $halo_dbu}]
  set y2 [expr {[$box yMax] + $halo_dbu}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      miss "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach pair $macros {
    set box [[lindex $pair 1] getBBox]
    if {[$cell xMin] < [$box xMax] + $halo_dbu && [$cell xMax] > [$box xMin] - $halo_dbu &&
        [$cell yMin] < [$box yMax] + $halo_dbu && [$cell yMax] > [$box yMin] - $halo_dbu} {
      incr intruders
      if {$intruders <= 5} {
        puts "     cell [$inst getName] lies in the keep-out of [lindex $pair 0]"
      }
    }
  }
}
if {$intruders > 0} {
  miss "$intruders cells lie in macro keep-outs"
}
pass "keep-outs checked on [llength $macros] macros"

# macro orientation and order, west to east
proc macros_of {macros master} {
  return [lmap pair $macros {expr {[[[lindex $pair 1] getMaster] getName] eq $master ? [lindex $pair 1] : [continue]}}]
}
set orientation_rules [dict create \
  quarry_slice {fakeram_256x128 {MY R0 MY R0} fakeregfile_128x64 {R0}} \
  quarry_mce {quarry_slice {R0 R0 R0 R0 MX MX MX MX}}]
if {![dict exists $orientation_rules $design_name]} {
  miss "no orientation rule for $design_name"
} else {
  foreach {master expected} [dict get $orientation_rules $design_name] {
    set found [macros_of $macros $master]
    if {[llength $found] != [llength $expected]} {
      miss "[llength $found] instances of $master, expected [llength $expected]"
      continue
    }
    foreach inst $found orientation $expected {
      if {[$inst getOrient] ne $orientation} {
        miss "[$inst getName] is [$inst getOrient], expected $orientation"
      } else {
        pass "[$inst getName] $orientation"
      }
    }
  }
}
if {$design_name eq "quarry_slice"} {
  set banks [macros_of $macros $bank_master]
  set previous -1
  foreach inst $banks {
    set west [[$inst getBBox] xMin]
    if {$west <= $previous} {
      miss "[$inst getName] is not east of the bank before it"
    }
    set previous $west
  }
  set map [lindex [macros_of $macros $map_master] 0]
  if {$map ne "" && [llength $banks] == 4} {
    set map_box [$map getBBox]
    if {[$map_box xMin] < [[[lindex $banks 2] getBBox] xMax] || [$map_box xMax] > [[[lindex $banks 3] getBBox] xMin]} {
      miss "the map is not in column B"
    }
    if {[$map_box yMax] != [[[lindex $banks 3] getBBox] yMax]} {
      miss "the map does not stand at the north end of column B"
    }
  }
  set north_clear [expr {[[$block getCoreArea] yMax] - [[[lindex $banks 1] getBBox] yMax] - $halo_dbu}]
  if {$north_clear < 8 * $dbu} {
    miss "north band is [expr {$north_clear / double($dbu)}] um clear of the halos, under 8"
  } else {
    pass "north band [expr {$north_clear / double($dbu)}] um clear of the halos"
  }
}

# pin sides and layers, every pin centred on a track
set die [$block getDieArea]
set side_rules [dict create \
  quarry_slice {cluster_* top * bottom} \
  quarry_mce {cluster[0-3]_* top cluster[4-7]_* bottom * right}]
set pin_layers {M4 M5}
set wrong_side 0
set off_track 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set expected ""
  foreach {pattern side} [dict get $side_rules $design_name] {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set boxes [lmap pin [$bterm getBPins] {lindex [$pin getBoxes] 0}]
  if {[llength $boxes] == 0 || [lindex $boxes 0] eq ""} {
    miss "pin $name is not placed"
    continue
  }
  set box [lindex $boxes 0]
  set side [expr {[$box yMax] == [$die yMax] ? "top" : [$box yMin] == [$die yMin] ? "bottom" :
    [$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : "inside"}]
  if {$side ne $expected} {
    incr wrong_side
    if {$wrong_side <= 10} {
      miss "pin $name is on the $side edge, expected $expected"
    }
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni $pin_layers} {
    miss "pin $name is on $layer"
    continue
  }
  set grid [$block findTrackGrid [$box getTechLayer]]
  if {$side in {top bottom}} {
    lassign [$grid getGridPatternX 0] origin count step
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {($centre - $origin) % $step != 0} {
    incr off_track
    if {$off_track <= 10} {
      miss "pin $name is off the $layer tracks"
    }
  }
}
if {$wrong_side > 0 || $off_track > 0} {
  miss "$wrong_side pins on a wrong edge, $off_track off their tracks"
} else {
  pass "$pins pins on their edges and tracks"
}

# routing layers: signals below the supply layer, supply pins on it
set layer_rules [dict create quarry_slice {M5 M6} quarry_mce {M7 M9}]
lassign [dict get $layer_rules $design_name] top_signal supply_layer
if {[lindex [split $signal_layers -] end] ne $top_signal} {
  miss "flow routes signals to [lindex [split $signal_layers -] end], expected $top_signal"
} else {
  pass "signals routed up to $top_signal"
}
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        miss "net [$net getName] has wire on [$layer getName]"
        break
      }
    }
  }
}
if {$design_name eq "quarry_slice"} {
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL"} {
      miss "no $supply pin"
      continue
    }
    set layers [lsort -unique [concat {*}[lmap pin [$bterm getBPins] {lmap box [$pin getBoxes] {[$box getTechLayer] getName}}]]]
    if {$layers ne [list $supply_layer]} {
      miss "$supply pins on {$layers}, expected $supply_layer"
    } else {
      pass "$supply pins on $supply_layer"
    }
  }
}

# scan: four chains per slice, every flop but the excluded ones a scan flop
lassign $scan_chain_ports first_chain chains_expected
if {$chains_expected > 0} {
  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend scan_flops $inst
    } elseif {[string match DFFHQN* $master] && ![scan_excluded [$inst getName] $scan_exclude_patterns]} {
      lappend plain_flops [$inst getName]
    }
  }
  if {[llength $plain_flops] > 0} {
    miss "[llength $plain_flops] flops are not scan flops, first [lindex $plain_flops 0]"
  }
  for {set chain $first_chain} {$chain < $first_chain + $chains_expected} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
      if {[$block findBTerm $port] eq "NULL"} {
        miss "no port $port"
      }
    }
  }
  set count [llength $scan_flops]
  if {$count == 0} {
    miss "no scan flops"
  }
  # a flop is stitched once its SI no longer shares the net of its D
  set stitched 0
  foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] ne [[$inst findITerm D] getNet]} {
      incr stitched
    }
  }
  if {$stitched == 0} {
    set shortest [expr {$count / $chains_expected}]
    set longest [expr {($count + $chains_expected - 1) / $chains_expected}]
    pass "$count scan flops, not stitched yet, split into $chains_expected chains of $shortest to $longest"
  } else {
    # each chain is traced from its scan_in through scan flops and lock-up latches, across any buffers
    set lengths {}
    for {set chain $first_chain} {$chain < $first_chain + $chains_expected} {incr chain} {
      set net [[$block findBTerm scan_in\[$chain\]] getNet]
      set length 0
      set end ""
      while {$net ne "NULL" && $length <= $count} {
        lassign [chain_successors $net] flops latches outputs
        if {[llength $flops] + [llength $latches] + [llength $outputs] != 1} {
          set end "a net with [llength $flops] scan inputs, [llength $latches] latches and [llength $outputs] scan outputs"
          break
        }
        if {[llength $outputs] == 1} {
          set end [lindex $outputs 0]
          break
        }
        if {[llength $flops] == 1} {
          set net [[[lindex $flops 0] findITerm QN] getNet]
          incr length
        } else {
          set net [[[lindex $latches 0] findITerm Q] getNet]
        }
      }
      if {$end ne "scan_out\[$chain\]"} {
        miss "chain from scan_in\[$chain\] ends at $end after $length flops"
      }
      lappend lengths $length
    }
    set total [tcl::mathop::+ {*}$lengths]
    if {$total != $count} {
      miss "chains hold $total of $count scan flops"
    }
    if {$design_name eq "quarry_slice" && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      miss "chains are not balanced: $lengths"
    } else {
      pass "chains of $lengths scan flops"
    }
  }
}

if {[llength $misses] > 0} {
  puts "check_floorplan: [llength $misses] miss(es) in $database"
  exit 1
}
puts "check_floorplan: $design_name meets its floorplan and scan targets"
