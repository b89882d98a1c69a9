# Condor-CE sign-off settings of both grades

# Kit memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# Scan is stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Power workload
[power]
workload = "test=workload,seed=1"
mode = "func"

# Capture budgets of the functional ports, which the tester holds: 40% of the capture period, as the scan ports in shift
[[timing.port]]
name = "in_*"
modes = ["capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "out_*"
modes = ["capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "reg_*"
modes = ["capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_cfg.request_level", "u_bridge_core.acknowledge_level"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_cfg.payload_we", "u_bridge_cfg.payload_addr", "u_bridge_cfg.payload_wdata"]
to = ["u_bridge_core.access_we", "u_bridge_core.access_addr", "u_bridge_core.access_wdata"]
reason = "request payload held in cfg_clk flops from before the request level rises until the acknowledge returns; the core side loads it only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.core_rdata"]
to = ["u_bridge_cfg.reg_rdata"]
reason = "read data held in core_clk flops from before the acknowledge level rises; the cfg side captures it only under the synchronized acknowledge"

# Reset inputs
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_resets.u_core_reset_cfg.first_stage", "u_resets.u_core_reset_core.first_stage"]
reason = "outside reset pin, asserted and released through two flops of each clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_resets.u_cfg_reset_core.first_stage"]
reason = "outside reset pin, asserted and released through two core_clk flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_resets.u_cfg_reset_cfg.first_stage", "u_resets.u_cfg_reset_cfg.second_stage"]
reason = "outside reset pin, asserted asynchronously in its own domain and released through two cfg_clk flops"

# Reset inputs in capture
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "cfg_rst_n"]
reason = "test_mode bypasses the reset synchronizers, so the resets reach the registers straight from the pins; the tester holds both steady through a capture cycle"

# Kit decks
# A release run leaves the extra rules out above 10,000 cells, so every whole run checks them. They take about
# half an hour on one core at this size.
[decks]
extra_rules = true
