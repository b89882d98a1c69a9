# Condor-CE functional mode

# core_clk
# A speed grade's constraints set core_period before they read this file.
if {![info exists core_period]} {
    set core_period 8.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# Test controls
# Hold scan shift and the reset bypass off, as the chip does in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Sample interface on core_clk
set sample_inputs [get_ports {in_valid in_index[*] in_sample_re[*] in_sample_im[*] in_decision[*] in_pilot}]
set_input_delay {*}$core_outside -max 3.6 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Coefficient stream on core_clk
set coefficient_outputs [get_ports {out_valid out_index[*] out_coef[*]}]
set_output_delay {*}$core_outside -max 4.4 $coefficient_outputs
set_output_delay {*}$core_outside -min 0.0 $coefficient_outputs

# Register port on cfg_clk
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 8.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 8.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Scan ports
# Bound the scan ports to one core_clk period. They carry no data while scan_en is held low, so they have no budget and no hold check in this mode.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# Bound the chain ends to the scan outputs in the same way.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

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
