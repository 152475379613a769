# The routed wires carry about 1.6 times the resistance per micron of the kit's estimate, and more on the
# reset fan-out into the descriptor table. repair_design sizes its fixes on that estimate and leaves most of
# these nets as they are, so they are mended here by rule.
mend_slew [slew_violating_nets] BUFx4f_ASAP7_75t_$vt_main 24 20.0

# setup and hold with a margin for the rerouted wires
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $delay_cells
