# The slices' FF view reads hold 15 to 18 ps more optimistically than the flat netlist at the cluster ready
# and notify pins, and setup up to 19 ps (top-14). The estimate that the repairs below work on misreads
# these pins by 14 to 36 ps (top-K), so they are mended first, on the routed extraction. A chain of cells
# beside the pin takes hold at FF to 20 ps, or as near as it can while setup at SS keeps 30 ps, since in
# top-14 the ECO itself moved these pins by +2.6 ps of hold and -7.5 ps of setup. SLVT cells slow down
# less at SS than the other flavours, so the chains are built mostly of them. A chain's gain at FF and cost
# at SS were measured beside these pins on the top-14 database, on placement estimates, at the ready pins
# of column 3 and at the notify pins. A chain does not add up from its cells, because each cell but the
# last drives only the next one, and a ready pin loads its driver more than a notify pin.
set slice_pin_hold_target 20.0
set slice_pin_setup_floor 30.0
set ready_chains {
  {HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} 14.5 28.4
  {HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_L} 16.5 35.1
  {HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} 22.8 45.5
  {HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL} 32.7 68.7
}
set notify_chains {
  {HB1xp67_ASAP7_75t_SL} 10.0 21.0
  {HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL} 18.5 38.7
}
set slice_pin_chains {}
foreach pin [get_pins {u_slice*/cluster_request_ready u_slice*/cluster_notify_page*}] {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold >= $slice_pin_hold_target} {
    continue
  }
  set chains [expr {[string match *ready [get_full_name $pin]] ? $ready_chains : $notify_chains}]
  set chain {}
  set expected_hold $hold
  set expected_setup $setup
  foreach {cells gain cost} $chains {
    if {$setup - $cost < $slice_pin_setup_floor} {
      break
    }
    set chain $cells
    set expected_hold [expr {$hold + $gain}]
    set expected_setup [expr {$setup - $cost}]
    if {$expected_hold >= $slice_pin_hold_target} {
      break
    }
  }
  set line [format "%s: hold %.1f ps at FF, setup %.1f ps at SS, %d cells, expected %.1f and %.1f ps" \
    [get_full_name $pin] $hold $setup [llength $chain] $expected_hold $expected_setup]
  if {$expected_hold < $slice_pin_hold_target} {
    set line "open: $line"
  }
  stage_log $line
  dict set slice_pin_chains [get_full_name $pin] $chain
}

# each new cell goes between the pin and the cell before it
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
set slice_pin_buffers 0
set kept_cells {}
set kept_nets {}
dict for {name chain} $slice_pin_chains {
  set pin [get_pins $name]
  foreach cell $chain {
    set net [get_nets -of_objects $pin]
    set buffer hold_pin_[incr slice_pin_buffers]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
      insert_buffer -buffer_cell $cell -net $net -location [pin_location $pin] -buffer_name $buffer \
        -net_name ${buffer}_net
    } else {
      insert_buffer -buffer_cell $cell -net $net -load_pins [list $pin] -location [pin_location $pin] \
        -buffer_name $buffer -net_name ${buffer}_net
    }
    lappend kept_cells $buffer
    lappend kept_nets [get_full_name $net]
  }
  if {[llength $chain] > 0} {
    lappend kept_nets [get_full_name [get_nets -of_objects $pin]]
  }
}
set_dont_use $hold_cells
stage_log "hold: $slice_pin_buffers cells ahead of the slices' ready and notify pins"

# Nets over the slew limit on the extracted wires are mended by rule, since repair_design sizes its fixes on
# the kit's lower wire estimate. The bar stands 10% under the 320 ps limit, because the extraction after
# rerouting reads a few ps more than the one before it.
set_max_transition 290 [current_design]
mend_slew [slew_violating_nets] BUFx4f_ASAP7_75t_$vt_main 24 20.0
set_max_transition 320 [current_design]

# In top-9 repair_timing stopped on GRT-0703 after the slew rule's buffers, on a pin that the incremental
# global route had no segment to. A repair that stops so keeps what it did, and the stage goes on to route
# it, with the stop logged as open.
proc eco_repair {args} {
  global kept_cells kept_nets
  # the slice pin chains stay as built
  if {[llength $kept_cells] > 0} {
    set_dont_touch [get_cells $kept_cells]
    set_dont_touch [get_nets $kept_nets]
  }
  if {[catch {repair_timing {*}$args} message]} {
    stage_log "open: repair_timing $args stopped: $message"
  }
  if {[llength $kept_cells] > 0} {
    unset_dont_touch [get_cells $kept_cells]
    unset_dont_touch [get_nets $kept_nets]
  }
}

# Setup and hold with a margin for the rerouted wires. The new buffers' wires are estimated, which reads
# optimistic next to the extracted ones, so hold cells go only where setup keeps 60 ps.
eco_repair -setup -setup_margin 40 -repair_tns 100 -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
eco_repair -hold -hold_margin $hold_margin -setup_margin 60 -verbose
set_dont_use $delay_cells
mend_hold 2 60.0

# In top-12 the endpoints left after the two repairs above were the cluster ready ports into the slices'
# pins of columns 2 and 3: routed and extracted before the ECO, hold -3.2 to -10.8 ps at FF with setup
# 70.5 to 91.2 ps at SS, under the 100 ps that the first mend asks. These take one buffer a round while
# setup keeps 10 ps after the 40 ps that the buffer adds at SS.
mend_hold 3 10.0

# The slices' FF view reads hold at their input pins 15 to 17 ps more optimistically than the flat netlist
# (top-13: +3.0 ps at u_slice7/cluster_request_ready and +16.1 ps at response data pins, -12.3 and -1.2 ps
# flat), mostly the late derate on the slice's own tree, and the mend's estimated wires read about 7 ps more
# than the extraction after it. The slices' input pins therefore keep 30 ps of hold on the mend's estimate,
# again while setup keeps 10 ps after the buffer.
set slice_pin_hold_margin 30.0
mend_hold 3 10.0 $slice_pin_hold_margin u_slice*/*

