# Nets over the slew limit on the extracted wires are mended by rule, since repair_design sizes its fixes on
# the kit's lower wire estimate. The bar stands 10% under the 320 ps limit, because the extraction after
# rerouting reads a few ps more than the one before it.
set_max_transition 290 [current_design]
mend_slew [slew_violating_nets] BUFx4f_ASAP7_75t_$vt_main 24 20.0
set_max_transition 320 [current_design]

# setup and hold with a margin for the rerouted wires
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $delay_cells
