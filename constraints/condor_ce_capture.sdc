# Condor-CE scan capture mode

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
# Hold the chains in capture with the reset synchronizers bypassed, as the tester does. The clock gates take scan_en as
# their test enable, so they follow their functional enables here and their gating checks are timed as in func.
set_case_analysis 1 [get_ports test_mode]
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
# Budget the functional ports at 40% of the capture period, as the scan ports in shift. The tester applies the inputs
# before the capture edge and holds them through it, and strobes the outputs before that edge.
set sample_inputs [get_ports {in_valid in_index[*] in_sample_re[*] in_sample_im[*] in_decision[*] in_pilot}]
set_input_delay {*}$core_outside -max 16.0 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# Coefficient stream on core_clk
set coefficient_outputs [get_ports {out_valid out_index[*] out_coef[*]}]
set_output_delay {*}$core_outside -max 16.0 $coefficient_outputs
set_output_delay {*}$core_outside -min 0.0 $coefficient_outputs

# Register port on cfg_clk
# Budget the register port in the same way, since the tester holds it too.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 16.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 16.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Scan ports
# Bound the scan ports to one core_clk period. Nothing passes them into the chains while scan_en is held low, so they have no budget and no hold check in this mode.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
# Bound the chain ends to the scan outputs in the same way. The tester reads them only while shifting.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Asynchronous resets
# Bound each reset input to one core_clk period. It has no clock at the pin, so there is no hold check to keep.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Register port crossing
# Bound the crossings in both directions to one core_clk period, as in func, and check no hold across the clocks. A capture cycle pulses exactly one of core_clk and cfg_clk, so no value launched in one domain is captured in the other in that cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Bound the cfg_clk to core_clk direction in the same way, for the same reason. Pulsing both clocks in one cycle would break hold at the core side's first registers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
