# Condor-CE scan shift mode

# Bounds
# A speed grade's constraints set core_period before they read this file.
if {![info exists core_period]} {
    set core_period 8.0
}

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Test controls
# Hold the chains in shift with the reset synchronizers bypassed, as the tester does.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Functional ports
# Bound the functional ports to one core_clk period, as in the other bounds. No data passes them during shift, so they have no budget and no hold check in this mode.
set functional_inputs [get_ports {in_valid in_index[*] in_sample_re[*] in_sample_im[*] in_decision[*] in_pilot reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_max_delay $core_period -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
# Bound the functional outputs in the same way.
set functional_outputs [get_ports {out_valid out_index[*] out_coef[*] reg_ack reg_rdata[*]}]
set_max_delay $core_period -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Scan ports, chains 0 to 6 on core_clk and chain 7 on cfg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 16.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Bound each reset input to one core_clk period. It has no clock at the pin, so there is no hold check to keep.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Register port crossing
# Bound the request and acknowledge crossings to one core_clk period. Both arrive at two-flop synchronizers, so hold is not checked across the clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Bound the request data, held stable while the request level crosses, to one core_clk period. It is sampled only after the level is synchronized.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
