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
  if {[catch {repair_timing {*}$args} message]} {
    stage_log "open: repair_timing $args stopped: $message"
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
