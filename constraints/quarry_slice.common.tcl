# clock
if {$timing_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at one corner only, so they take twice the standard cells' derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test controls
if {$timing_mode eq "shift"} {
  # shift mode holds scan_en high, so every scan flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # test_mode is high throughout test
  set_case_analysis 1 [get_ports test_mode]
} elseif {$timing_mode ne "flow"} {
  # scan_en is low in function and BIST
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low in function and BIST
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# Timing views are written with timing_views set, because write_timing_model folds every driving cell,
# the clock's too, into the arcs of the view. The top then times its own buffers into the pins.
if {!([info exists ::timing_views] && $::timing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# cluster port, north edge
# These pins are wired straight to the top's cluster ports at the die edge. The top allows 400 ps outside
# and 20 ps for its wire to the pin, which leaves the slice 580 ps.
set cluster_inputs [get_ports cluster_* -filter "direction == input"]
set cluster_outputs [get_ports cluster_* -filter "direction == output"]
set_input_delay {*}$core -max 420 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 420 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# spine ports, south edge
# These pins face registers on the top's spine. The top keeps 450 ps for its register, wire and buffers, and
# the slice keeps 550 ps from its clock to the pin, or from the pin to its own setup.
set spine_inputs [get_ports {core_reset config_* capture_* freeze_acknowledge bist_* drain_*} -filter "direction == input"]
set spine_outputs [get_ports {status_* capture_* bist_* drain_*} -filter "direction == output"]
set_input_delay {*}$core -max 450 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 450 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# scan ports
# The top gives the tester a fifth of the cycle and its own route across the die three tenths, which leaves
# the slice half of the cycle. The same split holds in every mode, and scan_en and test_mode follow it too.
set scan_delay [expr {$core_period / 2}]
set_input_delay {*}$core -max $scan_delay [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

if {$timing_mode eq "flow"} {
  # scan_en switches between the shift and capture cycles of the 10 ns scan clock, so the flow gives its
  # paths that cycle. Their hold check stays.
  set_max_delay 10000 -from [get_ports scan_en]
}
