source [file join [file dirname [info script]] session.tcl]
source $flow_dir/lib/corners.tcl
source $flow_dir/lib/report.tcl
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

set ::clock_tree_built 1
load_stage_corners 06_eco {SS FF}
set_propagated_clock [all_clocks]

# Drivers of nets still over the slew limit on the ECO's extraction take the next faster flavour, which has
# the same footprint and pins, so that no wire moves. Slice-12's full reroute left four pins up to 333 ps.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/06_eco.spef
}
set faster {R L L SL}
set swapped {}
tee -quiet -variable slew_log {report_check_types -max_slew -violators -max_count 100000 -scenes {ss ff}}
foreach line [split $slew_log "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    stage_log "$pin_name is over the slew limit without a cell driver"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[lsearch -exact $swapped [$inst getName]] >= 0} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem tag]} {
    stage_log "[$inst getName] drives $pin_name over the slew limit and has no faster flavour"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $stem[dict get $faster $tag]]
  lappend swapped [$inst getName]
}
stage_log "[llength $swapped] drivers of nets over the slew limit take a faster flavour"

# Endpoints that still miss setup at SS on the ECO's extraction take the next faster flavour on the cells of
# their worst path, again with the same footprint and pins. In slice-14 the ECO's repair judged its edits on
# estimated wires, which read a reset path 28 ps faster than the routed one. A cell is swapped only while
# every path through its pins keeps 20 ps of hold, and the hold trim below leaves these cells as they are.
set setup_swap_hold_floor 20.0
set setup_swaps 0
for {set round 0} {$round < 3} {incr round} {
  # the paths are read out first, since a swap invalidates them
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack \
      -slack_max 0.0] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 1} {
        dict set names [get_full_name $cell] 1
      }
    }
  }
  set added 0
  foreach name [dict keys $names] {
    set cell [get_cells $name]
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $swapped [$inst getName]] >= 0 || ![regexp {^(.*_ASAP7_75t_)(R|L)$} \
        [[$inst getMaster] getName] -> stem tag]} {
      continue
    }
    set hold [tcl::mathfunc::min {*}[lmap p [get_pins -of_objects $cell] {
      set slack [get_property $p slack_min]
      expr {[string is double -strict $slack] ? $slack : [continue]}}] 1e9]
    if {$hold <= $setup_swap_hold_floor} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stem[dict get $faster $tag]]
    lappend swapped [$inst getName]
    incr added
  }
  incr setup_swaps $added
  if {$added == 0} {
    break
  }
}
stage_log [format "%d cells on paths that miss setup take a faster flavour, SS setup now %.1f ps" $setup_swaps \
  [corner_slack SS max]]

# Endpoints that miss hold, or meet it by less than the trim margin, take the next slower flavour on their
# launching register, which has the same footprint and pins, so that no wire moves. In top-12 the ECO's
# full reroute brought a clock leaf's wire back 17 ps slower and left 13 endpoints of drain stage 3 at up
# to -4.2 ps at FF; an LVT register in place of each launching one gave about 7 ps. A register is swapped
# only while every path through its pins keeps 50 ps of setup, and never one that the slew rule made faster.
set slower {SL L L R}
set hold_trim_margin 3.0
set trimmed {}
for {set round 0} {$round < 3} {incr round} {
  set starts {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $hold_trim_margin] {
    lappend starts [get_property $path startpoint]
  }
  set added 0
  foreach pin $starts {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $swapped [$inst getName]] >= 0 || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} \
        [[$inst getMaster] getName] -> stem tag]} {
      continue
    }
    set setup [tcl::mathfunc::min {*}[lmap p [get_pins -of_objects $cell] {
      set slack [get_property $p slack_max]
      expr {[string is double -strict $slack] ? $slack : [continue]}}] 1e9]
    if {$setup <= 50.0} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stem[dict get $slower $tag]]
    lappend trimmed [$inst getName]
    incr added
  }
  if {$added == 0} {
    break
  }
}
stage_log [format "%d launching registers of hold endpoints under %.1f ps take a slower flavour, FF hold now %.1f ps" \
  [llength $trimmed] $hold_trim_margin [corner_slack FF min]]

# The ECO's chains ahead of the slices' ready and notify pins (hold_pin_*) were sized on placement
# estimates, and in top-L the routed chains gave 2 to 6 ps less hold than expected. Their cells take the
# next slower flavour, from the pin back, while the pin reads under 20 ps of hold at FF, and a swap that
# leaves the pin under 22 ps of setup at SS is undone. The margins stand for the 15 to 18 ps of hold and
# up to 19 ps of setup by which the slice's views read these pins more optimistically than flat timing.
set chain_hold_target 20.0
set chain_setup_floor 22.0
set chain_ends {}
foreach cell [get_cells -quiet hold_pin_*] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {![string match hold_pin_* [get_full_name [get_cells -of_objects $load]]]} {
      lappend chain_ends $load
    }
  }
}
set chain_swaps 0
foreach end $chain_ends {
  set chain {}
  set pin $end
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || ![string match hold_pin_* [get_full_name [get_cells -of_objects $driver]]]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    lappend chain $cell
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  set before [get_property $end slack_min]
  foreach round {0 1} {
    foreach cell $chain {
      if {[get_property $end slack_min] >= $chain_hold_target} {
        break
      }
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem tag]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $stem[dict get $slower $tag]]
      if {[get_property $end slack_max] < $chain_setup_floor} {
        $inst swapMaster $master
      } else {
        incr chain_swaps
      }
    }
  }
  if {[llength $chain] > 0 && $before < $chain_hold_target} {
    stage_log [format "%s: hold %.1f ps at FF, now %.1f ps, setup %.1f ps at SS" [get_full_name $end] $before \
      [get_property $end slack_min] [get_property $end slack_max]]
  }
}
stage_log "$chain_swaps cells of the slice pin chains take a slower flavour"

# A repair that stopped on GRT-0703 can leave the cell of its unfinished move with no signal pin connected
# (slice-14: hold5160, after an unbuffering move). Such a cell serves nothing and is removed before fill.
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  set signal_pins [lmap pin [$inst getITerms] {
    expr {[[$pin getMTerm] getSigType] in {POWER GROUND} ? [continue] : $pin}}]
  if {[llength $signal_pins] == 0} {
    continue
  }
  if {[llength [lmap pin $signal_pins {expr {[$pin getNet] eq "NULL" ? [continue] : $pin}}]] == 0} {
    lappend floating [$inst getName]
    odb::dbInst_destroy $inst
  }
}
stage_log "[llength $floating] cells with no signal pin connected removed: $floating"

# fill of every threshold flavour, no decap, since decap placed after routing can break spacing to the wires
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and DEF go out before extraction, which drops the router's patches
save_stage 06_final
write_def $build_dir/06_final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/$design_name.v
write_sdc -no_timestamp $build_dir/$design_name.sdc

# one extraction serves every corner, written under each corner's name
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/${design_name}_ss.spef
foreach corner {tt ff} {
  file copy -force $build_dir/${design_name}_ss.spef $build_dir/${design_name}_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/${design_name}_$corner.spef
}

report_corners 06_final {SS FF}
report_clock_skew -setup
report_design_area
save_image -width 560 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  runs/pictures/${design_name}_routed.png
