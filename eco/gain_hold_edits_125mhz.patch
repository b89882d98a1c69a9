# Gain hold (MODE bit 2) on the 125 MHz grade's release 1.5 base
# Names are the base database's. Each take names the place of a spare that has room at its pins, from the spare
# survey of the derivation. Spare flip-flops keep SCE and SCD on their low ties, so they stay off the scan chains.

# Shadow bit, written from access_wdata[2] (net5059) under the mode write's clock gate, reset as shadow_mode
take shadow_hold sg13g2_sdfrbpq_1 near 140.4 1026.3
net gain_hold_shadow
connect shadow_hold/D net5059
connect shadow_hold/CLK clknet_1_0__leaf_u_regfile.mode_clk
connect shadow_hold/RESET_B net3915
connect shadow_hold/Q gain_hold_shadow

# Read-back: access_rdata[2] takes the shadow bit under the MODE address decode (_13903_)
take read_gate sg13g2_a21oi_1 near 142.6 1239.8
take read_invert sg13g2_inv_1 near 141.6 1262.5
net gain_hold_read_n
net gain_hold_read
connect read_gate/A1 _13903_
connect read_gate/A2 gain_hold_shadow
connect read_gate/B1 _13883_
connect read_gate/Y gain_hold_read_n
connect read_invert/A gain_hold_read_n
connect read_invert/Y gain_hold_read
connect u_regfile.access_rdata\[2\]$_DFF_P_/D gain_hold_read

# Active bit, copied by a commit under the control set's clock gate, reset as active_mode
take active_hold sg13g2_sdfrbpq_1 near 403.4 1022.5
net gain_hold_active
connect active_hold/D gain_hold_shadow
connect active_hold/CLK clknet_2_3__leaf_u_regfile.control_clk
connect active_hold/RESET_B net4001
connect active_hold/Q gain_hold_active

# Symbol's bit, launched with the freeze and carried to stage 4 under the aligner's stage clocks
# hold_s4 sits in cluster 12 beside the clear's inverted hold: in cluster 5, 750 um from hold_s3, the input wire broke
# the antenna rule on Metal3 (ratio 446 against 200).
take hold_s1 sg13g2_sdfrbpq_1 near 930.5 568.9
take hold_s2 sg13g2_sdfrbpq_1 near 930.5 572.7
take hold_s3 sg13g2_sdfrbpq_1 near 1203.6 572.7
take hold_s4 sg13g2_sdfrbpq_1 near 1457.0 572.7
net gain_hold_s1
net gain_hold_s2
net gain_hold_s3
net gain_hold_s4
connect hold_s1/D gain_hold_active
connect hold_s1/CLK clknet_3_6_0_u_aligner.clock_s1
connect hold_s1/Q gain_hold_s1
connect hold_s2/D gain_hold_s1
connect hold_s2/CLK clknet_3_6_0_u_aligner.clock_s2
connect hold_s2/Q gain_hold_s2
connect hold_s3/D gain_hold_s2
connect hold_s3/CLK clknet_3_5_0_u_aligner.clock_s3
connect hold_s3/Q gain_hold_s3
connect hold_s4/D gain_hold_s3
connect hold_s4/CLK clknet_1_1__leaf_u_aligner.clock_s4
connect hold_s4/Q gain_hold_s4

# Gain lane's decision into stage 5, cleared under the hold: a NAND with the inverted hold and an inverter per bit
take keep_invert sg13g2_inv_1 near 1470.5 576.5
net gain_hold_keep
connect keep_invert/A gain_hold_s4
connect keep_invert/Y gain_hold_keep

take clear_0 sg13g2_nand2_1 near 1709.3 803.2
take pass_0 sg13g2_inv_1 near 1733.5 803.2
net gain_hold_clear_0
net gain_hold_decision_0
connect clear_0/A u_update.g_term\[0\].decision\[5\]
connect clear_0/B gain_hold_keep
connect clear_0/Y gain_hold_clear_0
connect pass_0/A gain_hold_clear_0
connect pass_0/Y gain_hold_decision_0
connect u_update.g_term\[0\].g_delay\[5\].decision_q\[0\]$_DFF_P_/D gain_hold_decision_0

take clear_1 sg13g2_nand2_1 near 1450.1 803.2
take pass_1 sg13g2_inv_1 near 1460.9 791.9
net gain_hold_clear_1
net gain_hold_decision_1
connect clear_1/A u_update.g_term\[0\].decision\[6\]
connect clear_1/B gain_hold_keep
connect clear_1/Y gain_hold_clear_1
connect pass_1/A gain_hold_clear_1
connect pass_1/Y gain_hold_decision_1
connect u_update.g_term\[0\].g_delay\[5\].decision_q\[1\]$_DFF_P_/D gain_hold_decision_1

take clear_2 sg13g2_nand2_1 near 1466.4 568.9
take pass_2 sg13g2_inv_1 near 1463.3 584.0
net gain_hold_clear_2
net gain_hold_decision_2
connect clear_2/A u_update.g_term\[0\].decision\[7\]
connect clear_2/B gain_hold_keep
connect clear_2/Y gain_hold_clear_2
connect pass_2/A gain_hold_clear_2
connect pass_2/Y gain_hold_decision_2
connect u_update.g_term\[0\].g_delay\[5\].decision_q\[2\]$_DFF_P_/D gain_hold_decision_2

take clear_3 sg13g2_nand2_1 near 1243.2 795.7
take pass_3 sg13g2_inv_1 near 1250.2 803.2
net gain_hold_clear_3
net gain_hold_decision_3
connect clear_3/A u_update.g_term\[0\].decision\[8\]
connect clear_3/B gain_hold_keep
connect clear_3/Y gain_hold_clear_3
connect pass_3/A gain_hold_clear_3
connect pass_3/Y gain_hold_decision_3
connect u_update.g_term\[0\].g_delay\[5\].decision_q\[3\]$_DFF_P_/D gain_hold_decision_3

take clear_4 sg13g2_nand2_1 near 1228.3 791.9
take pass_4 sg13g2_inv_1 near 1238.2 803.2
net gain_hold_clear_4
net gain_hold_decision_4
connect clear_4/A u_update.g_term\[0\].decision\[9\]
connect clear_4/B gain_hold_keep
connect clear_4/Y gain_hold_clear_4
connect pass_4/A gain_hold_clear_4
connect pass_4/Y gain_hold_decision_4
connect u_update.g_term\[0\].g_delay\[5\].decision_q\[4\]$_DFF_P_/D gain_hold_decision_4

# The D pin of decision_q[4] lies beside the Metal2 wiring of net6563, a scan enable branch, which leaves no via to
# the pin; net6563 keeps its pins and is routed again
reroute net6563
