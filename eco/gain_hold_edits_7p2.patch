# Gain hold (MODE bit 2) on the 7.2 ns grade's release 1.5 base
# Names are the base database's. Each take names the place of a spare that has room at its pins, from the spare
# survey of the derivation. Spare flip-flops keep SCE and SCD on their low ties, so they stay off the scan chains.

# Shadow bit, written from access_wdata[2] (net4775) under the mode write's clock gate, reset as shadow_mode
take shadow_hold sg13g2_sdfrbpq_1 near 140.4 1026.3
net gain_hold_shadow
connect shadow_hold/D net4775
connect shadow_hold/CLK clknet_1_0__leaf_u_regfile.mode_clk
connect shadow_hold/RESET_B net3421
connect shadow_hold/Q gain_hold_shadow

# Read-back: the MODE address decode selects the shadow bit for access_rdata[2] ahead of its buffer (place2858),
# since every other source gives 0 at that address. The decode takes address bits 1:0 zero (_15215_ low) and the
# upper bits zero, rebuilt from the inputs of _41110_ because its own net (_09550_) has Metal5 wiring.
take read_upper sg13g2_nand2_1 near 140.6 1487.4
take read_decode sg13g2_nor2_1 near 142.1 1030.0
take read_select sg13g2_mux2_1 near 138.2 1033.8
net gain_hold_upper_address
net gain_hold_mode_address
net gain_hold_read
connect read_upper/A _09539_
connect read_upper/B _09549_
connect read_upper/Y gain_hold_upper_address
connect read_decode/A _15215_
connect read_decode/B gain_hold_upper_address
connect read_decode/Y gain_hold_mode_address
connect read_select/S gain_hold_mode_address
connect read_select/A0 _15196_
connect read_select/A1 gain_hold_shadow
connect read_select/X gain_hold_read
connect place2858/A gain_hold_read

# Active bit, copied by a commit under the control set's clock gate, reset as active_mode
take active_hold sg13g2_sdfrbpq_1 near 403.4 1022.5
net gain_hold_active
connect active_hold/D gain_hold_shadow
connect active_hold/CLK clknet_2_3__leaf_u_regfile.control_clk
connect active_hold/RESET_B net3478
connect active_hold/Q gain_hold_active

# Symbol's bit, launched with the freeze and carried to stage 4 under the aligner's stage clocks
# A spare buffer in cluster 25 splits the 490 um from the active bit to hold_s1, whose Metal3 alone broke the
# antenna rule at hold_s1's input (cumulative ratio 222 against 200).
take active_relay sg13g2_buf_4 near 673.9 1033.8
net gain_hold_active_relay
connect active_relay/A gain_hold_active
connect active_relay/X gain_hold_active_relay
take hold_s1 sg13g2_sdfrbpq_1 near 667.0 795.7
take hold_s2 sg13g2_sdfrbpq_1 near 930.5 338.3
take hold_s3 sg13g2_sdfrbpq_1 near 930.5 342.1
take hold_s4 sg13g2_sdfrbpq_1 near 1459.0 342.1
net gain_hold_s1
net gain_hold_s2
net gain_hold_s3
net gain_hold_s4
connect hold_s1/D gain_hold_active_relay
connect hold_s1/CLK clknet_3_1_0_u_aligner.clock_s1
connect hold_s1/Q gain_hold_s1
connect hold_s2/D gain_hold_s1
connect hold_s2/CLK clknet_3_7_0_u_aligner.clock_s2
connect hold_s2/Q gain_hold_s2
connect hold_s3/D gain_hold_s2
connect hold_s3/CLK clknet_3_7_0_u_aligner.clock_s3
connect hold_s3/Q gain_hold_s3
connect hold_s4/D gain_hold_s3
connect hold_s4/CLK clknet_1_0__leaf_u_aligner.clock_s4
connect hold_s4/Q gain_hold_s4

# Gain lane's decision into stage 5, cleared under the hold: a NAND with the inverted hold and an inverter per bit
take keep_invert sg13g2_inv_1 near 1459.4 334.5
net gain_hold_keep
connect keep_invert/A gain_hold_s4
connect keep_invert/Y gain_hold_keep

take clear_0 sg13g2_nand2_1 near 1473.1 799.5
take pass_0 sg13g2_inv_1 near 1462.8 791.9
net gain_hold_clear_0
net gain_hold_decision_0
connect clear_0/A u_update.g_term\[0\].decision\[5\]
connect clear_0/B gain_hold_keep
connect clear_0/Y gain_hold_clear_0
connect pass_0/A gain_hold_clear_0
connect pass_0/Y gain_hold_decision_0
connect u_update.g_term\[0\].g_delay\[5\].decision_q\[0\]$_DFF_P_/D gain_hold_decision_0

take clear_1 sg13g2_nand2_1 near 1447.7 807.0
take pass_1 sg13g2_inv_1 near 1459.4 791.9
net gain_hold_clear_1
net gain_hold_decision_1
connect clear_1/A u_update.g_term\[0\].decision\[6\]
connect clear_1/B gain_hold_keep
connect clear_1/Y gain_hold_clear_1
connect pass_1/A gain_hold_clear_1
connect pass_1/Y gain_hold_decision_1
connect u_update.g_term\[0\].g_delay\[5\].decision_q\[1\]$_DFF_P_/D gain_hold_decision_1

take clear_2 sg13g2_nand2_1 near 1714.6 803.2
take pass_2 sg13g2_inv_1 near 1720.1 810.8
net gain_hold_clear_2
net gain_hold_decision_2
connect clear_2/A u_update.g_term\[0\].decision\[7\]
connect clear_2/B gain_hold_keep
connect clear_2/Y gain_hold_clear_2
connect pass_2/A gain_hold_clear_2
connect pass_2/Y gain_hold_decision_2
connect u_update.g_term\[0\].g_delay\[5\].decision_q\[2\]$_DFF_P_/D gain_hold_decision_2

take clear_3 sg13g2_nand2_1 near 1721.3 803.2
take pass_3 sg13g2_inv_1 near 1726.3 791.9
net gain_hold_clear_3
net gain_hold_decision_3
connect clear_3/A u_update.g_term\[0\].decision\[8\]
connect clear_3/B gain_hold_keep
connect clear_3/Y gain_hold_clear_3
connect pass_3/A gain_hold_clear_3
connect pass_3/Y gain_hold_decision_3
connect u_update.g_term\[0\].g_delay\[5\].decision_q\[3\]$_DFF_P_/D gain_hold_decision_3

take clear_4 sg13g2_nand2_1 near 1473.1 572.7
take pass_4 sg13g2_inv_1 near 1463.8 584.0
net gain_hold_clear_4
net gain_hold_decision_4
connect clear_4/A u_update.g_term\[0\].decision\[9\]
connect clear_4/B gain_hold_keep
connect clear_4/Y gain_hold_clear_4
connect pass_4/A gain_hold_clear_4
connect pass_4/Y gain_hold_decision_4
connect u_update.g_term\[0\].g_delay\[5\].decision_q\[4\]$_DFF_P_/D gain_hold_decision_4

# The output of tie_low_0285, a tie of cluster 21, lies beside the Metal2 wiring of _03408_, which leaves no via to
# the pin; _03408_ keeps its pins and is routed again
reroute _03408_
