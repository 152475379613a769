# worst slew at the slow corner of every net over its limit
proc slew_violating_nets {} {
  set nets {}
  tee -quiet -variable slew_log {report_check_types -max_slew -violators -max_count 100000 -scenes ss}
  foreach line [split $slew_log "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
      set net_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
      if {![dict exists $nets $net_name] || [dict get $nets $net_name] < $slew} {
        dict set nets $net_name $slew
      }
    }
  }
  return $nets
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# loads halved across the longer side of their box until each group is small and local
proc load_groups {points size span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [load_groups [lrange $sorted $half end] $size $span]]
}

# A driver whose own output is slow gets a cell of three times its drive, or a buffer beside it where its
# family has none (the hold cells). On other nets the wire is at fault, and the loads are split into local
# groups, each behind its own buffer.
proc mend_slew {nets group_buffer group_size group_span} {
  set resizes {}
  set groups 0
  dict for {net_name worst} $nets {
    set net [get_nets $net_name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1} {
      stage_log "$net_name is over the slew limit and has no cell driver"
      continue
    }
    if {[get_property $driver slew_max] > 2.0 / 3.0 * $worst} {
      set cell [get_cells -of_objects $driver]
      set stronger ""
      if {[regexp {^([A-Z0-9]+)x(\d+)_(ASAP7_75t_\w+)$} [get_property $cell ref_name] -> family drive flavour]} {
        set sizes {}
        foreach lib_cell [get_lib_cells */${family}x*_$flavour] {
          if {[regexp "^${family}x(\\d+)_$flavour\$" [get_name $lib_cell] -> size] && $size >= 3 * $drive} {
            lappend sizes $size
          }
        }
        if {[llength $sizes] > 0} {
          set stronger ${family}x[tcl::mathfunc::min {*}$sizes]_$flavour
        }
      }
      if {$stronger ne ""} {
        lappend resizes $cell $stronger
      } else {
        # the whole net is buffered in net mode, because naming every load with -load_pins stops the
        # resizer on extracted parasitics (EST-0104)
        insert_buffer -buffer_cell $group_buffer -net $net -location [pin_location $driver] \
          -buffer_name eco_slew_buffer -net_name eco_slew_net
        incr groups
      }
      continue
    }
    set points [lmap pin $loads {concat [list $pin] [pin_location $pin]}]
    set load_groups [load_groups $points $group_size $group_span]
    foreach group $load_groups {
      set x 0.0
      set y 0.0
      foreach point $group {
        set x [expr {$x + [lindex $point 1] / [llength $group]}]
        set y [expr {$y + [lindex $point 2] / [llength $group]}]
      }
      if {[llength $load_groups] == 1} {
        insert_buffer -buffer_cell $group_buffer -net $net -location [list $x $y] \
          -buffer_name eco_slew_buffer -net_name eco_slew_net
      } else {
        insert_buffer -buffer_cell $group_buffer -net $net -load_pins [lmap point $group {lindex $point 0}] \
          -location [list $x $y] -buffer_name eco_slew_buffer -net_name eco_slew_net
      }
      incr groups
    }
  }

  # Drivers are resized after every buffer is in, since an insert_buffer after replace_cell stops the
  # resizer on extracted parasitics (EST-0104).
  foreach {cell stronger} $resizes {
    replace_cell $cell $stronger
  }
  stage_log "[dict size $nets] nets over the slew limit: [expr {[llength $resizes] / 2}] drivers resized, $groups buffers added"
}
