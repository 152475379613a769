proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# instances of a master, in the order of the wrapper instance that holds each
proc macros_by_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc place_macro_instance {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc set_macro_halo {inst halo} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $width $width $width $width
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc ports_except {names excluded} {
  set kept {}
  foreach name $names {
    if {$name ni $excluded} {
      lappend kept $name
    }
  }
  return $kept
}

# one pin on a die edge, centred on the track of its layer nearest to the given position
proc place_pin_at {name layer edge along} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  set width [microns [$tech_layer getWidth]]
  set length [expr {4 * $width}]
  set position [expr {round($along * $dbu)}]
  if {$edge in {top bottom}} {
    lassign [$grid getGridPatternX 0] origin count step
    set position [expr {$origin + round(($position - $origin) / double($step)) * $step}]
    set y [expr {$edge eq "top" ? [$die yMax] : [$die yMin]}]
    set location [list [microns $position] [microns $y]]
    set size [list $width $length]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set position [expr {$origin + round(($position - $origin) / double($step)) * $step}]
    set x [expr {$edge eq "right" ? [$die xMax] : [$die xMin]}]
    set location [list [microns $x] [microns $position]]
    set size [list $length $width]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# pins spread evenly along a stretch of a die edge, at least two tracks apart
proc place_pin_row {names layer edge from to} {
  if {[llength $names] == 0} {
    error "no pins for $edge $from-$to"
  }
  set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set spacing [expr {($to - $from) / [llength $names]}]
  if {$spacing < 2 * $pitch} {
    error "[llength $names] pins do not fit on $layer between $from and $to"
  }
  set index 0
  foreach name $names {
    place_pin_at $name $layer $edge [expr {$from + ($index + 0.5) * $spacing}]
    incr index
  }
}

# rows are split around a region, so no cell, tap or rail lands in it
proc cut_rows_in_region {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] left bottom right top
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set start [$box xMin]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($left - $start) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$start + int(ceil(double($right - $start) / $site_width)) * $site_width}]
    set east_sites [expr {($end - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
  return $cut
}

# standard cell area and the core less macros and their halos, both in dbu squared
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}
proc free_area {block halo} {
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    }
  }
  # union of the keep-out boxes, swept over their x edges
  set edges [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set covered 0.0
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set length 0
    set top -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $top} {
        incr length [expr {$high - $low}]
        set top $high
      } elseif {$high > $top} {
        incr length [expr {$high - $top}]
        set top $high
      }
    }
    set covered [expr {$covered + double($right - $left) * $length}]
  }
  return [expr {double([$core dx]) * [$core dy] - $covered}]
}
