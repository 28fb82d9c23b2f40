# Scan shift mode of pce

# Both clock pins at 20 MHz
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_csr -period 50.0 [get_ports clk_csr]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the scan enable and test mode on, so every flop shifts and every clock gate passes its clock.
set_case_analysis 1 [get_ports scan_enable]
# Test mode bypasses the reset synchronizers, so the reset pins reach the flops directly while shifting.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts, so no reset edge is timed in this mode; the
# functional mode times them.
set_case_analysis 1 [get_ports {rst_core_n rst_csr_n}]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set csr_edge [at_mean_arrival clk_csr]

# Core clock ports, 20 ns of the shift period
set core_inputs [get_ports {rst_core_n west_valid[*] west_sample[*] west_frame seq_point_start seq_freq_index[*] east_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {seq_ready seq_locked[*] east_valid east_last east_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 20.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 20.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Register clock ports, 20 ns of the shift period
set csr_inputs [get_ports {rst_csr_n csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[8]}]
set csr_outputs [get_ports {csr_ack csr_error csr_rdata[*] scan_out[8]}]
set_input_delay {*}$csr_edge -max 20.0 $csr_inputs
set_input_delay {*}$csr_edge -min 0.0 $csr_inputs
set_output_delay {*}$csr_edge -max 20.0 $csr_outputs
set_output_delay {*}$csr_edge -min 0.0 $csr_outputs

# Test controls
set_input_delay {*}$core_edge -max 20.0 [get_ports {scan_enable test_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_enable test_mode}]

# Clock crossings
# The chains never cross domains. While shifting, every flop takes its scan input, so a path from one
# domain into the other ends where nothing is captured from it: at a data pin, at a clock gate that the
# scan enable holds open, or at an SRAM input, which shift does not judge. Such paths keep the bound of
# the shift budget, 20 ns of the 50 ns period, without hold.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk_core]
# Same handshake in the other direction.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_csr]
