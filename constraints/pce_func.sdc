# Functional mode of pce

# Core clock, 115 MHz
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Register clock, 50 MHz
create_clock -name clk_csr -period 20.0 [get_ports clk_csr]
set_clock_uncertainty -setup 0.26 [get_clocks clk_csr]
set_clock_uncertainty -hold 0.05 [get_clocks clk_csr]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls held off in sign-off only. The flow leaves both free, so that its hold repair also
# covers the shift paths from each flop to the next.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_enable]
  # Test mode is off in functional operation, so the reset synchronizers are in the path.
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set csr_edge [at_mean_arrival clk_csr]

# West ADC lanes
set west_inputs [get_ports {west_valid[*] west_sample[*] west_frame}]
set_input_delay {*}$core_edge -max 3.5 $west_inputs
set_input_delay {*}$core_edge -min 0.0 $west_inputs

# North sweep sequencer
set seq_inputs [get_ports {seq_point_start seq_freq_index[*]}]
set seq_outputs [get_ports {seq_ready seq_locked[*]}]
set_input_delay {*}$core_edge -max 4.3 $seq_inputs
set_input_delay {*}$core_edge -min 0.0 $seq_inputs
set_output_delay {*}$core_edge -max 4.3 $seq_outputs
set_output_delay {*}$core_edge -min 0.0 $seq_outputs

# East result link
set east_outputs [get_ports {east_valid east_last east_data[*]}]
set_input_delay {*}$core_edge -max 3.9 [get_ports east_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports east_ready]
set_output_delay {*}$core_edge -max 3.9 $east_outputs
set_output_delay {*}$core_edge -min 0.0 $east_outputs

# South register port
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_error csr_rdata[*]}]
set_input_delay {*}$csr_edge -max 9.0 $csr_inputs
set_input_delay {*}$csr_edge -min 0.0 $csr_inputs
set_output_delay {*}$csr_edge -max 9.0 $csr_outputs
set_output_delay {*}$csr_edge -min 0.0 $csr_outputs

# Resets, each in its own domain. Both pins are asserted asynchronously: these delays time the paths from
# the pins through the reset synchronizers, and the bench's reset_phases run tests the assertion at every
# phase of a register access. rst_csr_n also enters clk_core through a two-flop synchronizer (the core half
# of the register-port reset), a crossing bounded below.
set_input_delay {*}$core_edge -max 3.5 [get_ports rst_core_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$csr_edge -max 3.5 [get_ports rst_csr_n]
set_input_delay {*}$csr_edge -min 0.0 [get_ports rst_csr_n]

# Test controls
set test_inputs [get_ports {scan_enable test_mode}]
set_input_delay {*}$core_edge -max 3.5 $test_inputs
set_input_delay {*}$core_edge -min 0.0 $test_inputs

# Scan chains, 0 to 7 on the core clock and 8 on the register clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 3.5 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3.5 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$csr_edge -max 3.5 [get_ports {scan_in[8]}]
set_input_delay {*}$csr_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$csr_edge -max 3.5 [get_ports {scan_out[8]}]
set_output_delay {*}$csr_edge -min 0.0 [get_ports {scan_out[8]}]

# Clock crossings
# The register port hands requests and answers across by a level handshake through two-flop synchronizers,
# with address and data held stable while the level is up. Bound each crossing to one core period so the
# held data settles before the synchronized level can use it, and drop the meaningless hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
# Same handshake in the other direction, acknowledge level and held read data.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
