set design_name quarry_mce
set clock_period_ps 1000

# synthesis
set macro_names {}
set block_master quarry_slice
set slice_dir build/quarry_slice
if {[info exists ::env(SLICE_DIR)]} {
  set slice_dir $::env(SLICE_DIR)
}
# CI synthesizes the top before the slice has views, with the slice's RTL ports as its black box
if {[info exists ::env(SLICE_PORTS_ONLY)]} {
  set block_views {}
  set macro_names {fakeram_256x128 fakeregfile_128x64}
} else {
  set block_views [list $slice_dir/quarry_slice.lib]
}
set block_view_cells [list $block_master]
set block_lefs [list $slice_dir/quarry_slice.lef]
set synth_blackboxes [list $block_master]
set blackbox_parameters {DESCRIPTOR_ENTRIES}

# floorplan
set die_width 650.0
set die_height 290.2
set core_margin 0.54
set slice_west 10.0
set slice_step 150.0
set spine_height 34.0
set macro_halo 1.0
set pin_layer_vertical M5
set pin_layer_horizontal M4
set scan_exclude_patterns {*synchronizer.stage_* u_tap.*}
set scan_chain_ports {32 8}

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set bump_size 16.0
set bump_pitch 50.0
set bump_column_offset 25.0
set strap_top_width 1.6
# pdngen drops M8 and M9 straps that stand closer than about 2.2 um to their neighbours
set strap_top_gap 2.4
# pdngen refuses a strap whose offset plus its width passes the core's north edge
set edge_clearance 1.0

# placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.70
# the slices' abstracts block M1 to M6 over most of the die, so routability-driven placement
# never reaches its target there and only costs time
set place_options {}

# clock tree
set clock_names {core_clk cfg_clk tck}
set clock_wire_layer M5
set hold_margin 10

# routing and finishing
set route_adjustment 0.25
set route_entry_setup_slack -20
set route_entry_hold_slack -5
set view_corners {SS TT FF}
