# Nets over the slew limit on the extracted wires are mended by rule, since repair_design sizes its fixes on
# the kit's lower wire estimate. The bar stands 10% under the 320 ps limit, because the extraction after
# rerouting reads a few ps more than the one before it.
set_max_transition 290 [current_design]
mend_slew [slew_violating_nets] BUFx4f_ASAP7_75t_$vt_main 24 20.0
set_max_transition 320 [current_design]

# Setup and hold with a margin for the rerouted wires. The new buffers' wires are estimated, which reads
# optimistic next to the extracted ones, so hold cells go only where setup keeps 60 ps (slice-10's ECO put
# a 93 ps hold cell on a mux select that then missed setup by 83 ps).
# In slice-14 repair_timing stopped on GRT-0703, a pin that the incremental global route had no segment to,
# as in top-9. A repair that stops so keeps what it did, and the stage goes on to route it, logged as open.
proc eco_repair {args} {
  if {[catch {repair_timing {*}$args} message]} {
    stage_log "open: repair_timing $args stopped: $message"
  }
}

eco_repair -setup -setup_margin 40 -repair_tns 100 -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
eco_repair -hold -hold_margin $hold_margin -setup_margin 60 -verbose
set_dont_use $delay_cells
