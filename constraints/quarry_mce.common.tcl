# clocks
if {$timing_mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
} else {
  set core_period 1000
  set cfg_period 2000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The chip's clock controller divides cfg_clk from core_clk and it rises with every second core_clk edge.
# It is created on its own port with the same origin, so paths between the two are timed.
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

create_clock -name tck -period 50000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$timing_mode eq "shift"} {
  # shift mode holds scan_en high, so every scan flop takes SI and every clock gate is open
  set_case_analysis 1 [get_ports scan_en]
  # test_mode is high throughout test, so scan drives the resets and the synchronizers are bypassed
  set_case_analysis 1 [get_ports test_mode]
} elseif {$timing_mode ne "flow"} {
  # scan_en is low in function and BIST
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low in function and BIST
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
# Timing views are written with timing_views set, because write_timing_model folds every driving cell,
# the clock's too, into the arcs of the view.
if {!([info exists ::timing_views] && $::timing_views)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]
set tap [at_mean_arrival tck]

# cluster ports
set cluster_inputs [get_ports cluster*_* -filter "direction == input"]
set cluster_outputs [get_ports cluster*_* -filter "direction == output"]
set_input_delay {*}$core -max 400 $cluster_inputs
set_input_delay {*}$core -min 0 $cluster_inputs
set_output_delay {*}$core -max 400 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# drain port
set drain_inputs [get_ports drain_* -filter "direction == input"]
set drain_outputs [get_ports drain_* -filter "direction == output"]
set_input_delay {*}$core -max 550 $drain_inputs
set_input_delay {*}$core -min 0 $drain_inputs
set_output_delay {*}$core -max 550 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# freeze handshake
set_input_delay {*}$core -max 500 [get_ports freeze_acknowledge]
set_input_delay {*}$core -min 0 [get_ports freeze_acknowledge]
set_output_delay {*}$core -max 500 [get_ports freeze_request]
set_output_delay {*}$core -min 0 [get_ports freeze_request]

# configuration port
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$cfg -max 900 $axi_inputs
set_input_delay {*}$cfg -min 0 $axi_inputs
set_output_delay {*}$cfg -max 900 $axi_outputs
set_output_delay {*}$cfg -min 0 $axi_outputs

# test access port
# The board gets a fifth of the tck period on each side. tdo leaves on the falling edge and is taken on the
# next rising edge, so it still has 15 ns inside the block.
set_input_delay {*}$tap -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 10000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# scan ports
# The tester gets a fifth of the cycle in every mode. The route across the die to a slice gets three tenths
# and the slice keeps half. scan_en and test_mode follow the same split.
set scan_delay [expr {$core_period / 5}]
set_input_delay {*}$core -max $scan_delay [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# raw resets
# The resets are asynchronous. Each is referred to its own clock only so that no input is left without a
# delay, and the exceptions below set its bound.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$cfg 0 [get_ports cfg_rst_n]
set_input_delay {*}$tap 0 [get_ports trst_n]

set raw_resets [get_ports {core_rst_n cfg_rst_n}]
set synchronizer_inputs [get_pins -hierarchical *stage_first*/D]

# core_rst_n and cfg_rst_n are sampled only by the first stages of quarry_reset_synchronizer. Their wire is
# bounded to one core period.
set_max_delay -ignore_clock_latency 1000 -from $raw_resets -to $synchronizer_inputs
# no clock launches a raw reset, so it gets no hold check
set_false_path -hold -from $raw_resets

# trst_n clears the TAP asynchronously and rises while tms holds the controller in Test-Logic-Reset, so the
# edge it meets does not matter. Its recovery is bounded to one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports trst_n]
# removal is not checked for the same reason
set_false_path -hold -from [get_ports trst_n]

# tck crossings
# The TAP's BIST request enters core_clk only at a quarry_synchronizer first stage. The wire is bounded to
# one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tck] -to $synchronizer_inputs
# tck has no phase relation to core_clk, so the crossing gets no hold check
set_false_path -hold -from [get_clocks tck] -to $synchronizer_inputs

# BIST status and the acknowledge enter tck only at quarry_synchronizer first stages, bounded as above
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to $synchronizer_inputs
# no hold check across the same crossing
set_false_path -hold -from [get_clocks core_clk] -to $synchronizer_inputs

# synchronizer bypass
if {$timing_mode eq "shift" || $timing_mode eq "flow"} {
  # With test_mode high the raw resets drive the reset pipelines and the AXI ready outputs directly. These
  # paths carry data only under test, so they are bounded to one 10 ns scan cycle.
  set_max_delay -ignore_clock_latency 10000 -from $raw_resets

  # With test_mode high the TAP's request reaches core_clk logic without the synchronizer. The path carries
  # data only under test and is bounded to one scan cycle.
  set_max_delay -ignore_clock_latency 10000 -from [get_clocks tck] -to [get_clocks core_clk]
  # no hold check across the bypassed crossing
  set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

  # BIST status reaches the TAP's logic without the synchronizer in the same way
  set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks tck]
  # no hold check across the bypassed crossing
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
}

# scan ports outside shift
if {$timing_mode eq "func" || $timing_mode eq "mbist"} {
  # scan_en is held low, so a scan input reaches only scan flops' SI pins, which the scan mux does not
  # select. The slice's timing view has no case analysis inside, and would time its scan_in pins at 1 ns.
  # Flat timing shows that every path from scan_in ends at such an SI pin in these modes. The paths get
  # the 10 ns scan cycle and no hold check, not a false path: a chain whose first register is on cfg_clk
  # makes its scan input a crossing from core_clk, which needs a bound.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  # The tester samples scan_out only in shift, on the 10 ns scan clock (integration notes, scan), so the
  # last flop of a chain is not timed to the port at 1 ns.
  set_false_path -to [get_ports scan_out*]
}

if {$timing_mode eq "flow"} {
  # The scan ports carry data only in shift, on the 10 ns scan clock, so the flow gives their paths that
  # cycle. Their hold check stays.
  set_max_delay 10000 -from [get_ports scan_in*]
  set_max_delay 10000 -to [get_ports scan_out*]

  # scan_en switches between the shift and capture cycles of the 10 ns scan clock, so the flow gives its
  # paths that cycle. Their hold check stays.
  set_max_delay 10000 -from [get_ports scan_en]

  # test_mode is left free in the flow but only changes while the tester holds the clocks. Its paths get one
  # scan cycle, which keeps the reset bypass into the AXI ready outputs from posing as a 1 ns path.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports test_mode]
  # a static control needs no hold repair
  set_false_path -hold -from [get_ports test_mode]
}
