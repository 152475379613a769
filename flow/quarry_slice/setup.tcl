set design_name quarry_slice
set clock_period_ps 1000

# synthesis
set macro_names {fakeram_256x128 fakeregfile_128x64}
set block_views {}
set block_view_cells {}
set block_lefs {}
set synth_blackboxes {}

# floorplan
set scan_exclude_patterns {}
set scan_chain_ports {0 4}
set die_width 140.0
set die_height 106.92
set core_margin 0.54
set utilization_target 0.56
set bank_master fakeram_256x128
set map_master fakeregfile_128x64
set macro_halo 2.0
set north_band_clear 10.8
set map_channel 10.0
set pin_layer_vertical M5
set pin_layer_horizontal M4

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
# Rails ending against a macro halo reached their first core strap 4 to 5 um away at 5.4 um, which set the
# slice's worst drop, so the core's own M5 pairs stand at half that pitch.
set core_strap_m5_pitch 2.7
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set map_strap_pitch 1.35
set grid_halo_south 1.0
set map_pair_inset 0.4

# placement and routing
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.70
set place_options {-routability_driven}

# clock tree
set clock_names {core_clk}
set clock_wire_layer M5
set hold_margin 10

# routing and finishing
set route_adjustment 0.25
set route_entry_setup_slack -20
set route_entry_hold_slack -5
set view_corners {SS TT FF}
