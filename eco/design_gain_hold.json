{
  "top": "condor_ce",
  "files": [
    "build/gain_hold/rtl/condor_ce_pkg.sv",
    "build/gain_hold/rtl/condor_ce.sv",
    "build/gain_hold/rtl/condor_ce_aligner.sv",
    "build/gain_hold/rtl/condor_ce_bridge_cfg.sv",
    "build/gain_hold/rtl/condor_ce_bridge_core.sv",
    "build/gain_hold/rtl/condor_ce_clock_gate.sv",
    "build/gain_hold/rtl/condor_ce_coef_ram.sv",
    "build/gain_hold/rtl/condor_ce_coef_store.sv",
    "build/gain_hold/rtl/condor_ce_decision_ram.sv",
    "build/gain_hold/rtl/condor_ce_decision_store.sv",
    "build/gain_hold/rtl/condor_ce_init.sv",
    "build/gain_hold/rtl/condor_ce_input_stage.sv",
    "build/gain_hold/rtl/condor_ce_output_bank.sv",
    "build/gain_hold/rtl/condor_ce_pn_gen.sv",
    "build/gain_hold/rtl/condor_ce_prediction.sv",
    "build/gain_hold/rtl/condor_ce_prefix_adder.sv",
    "build/gain_hold/rtl/condor_ce_regfile.sv",
    "build/gain_hold/rtl/condor_ce_reset_sync.sv",
    "build/gain_hold/rtl/condor_ce_resets.sv",
    "build/gain_hold/rtl/condor_ce_sync.sv",
    "build/gain_hold/rtl/condor_ce_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "condor_ce_tb",
    "files": [
      "build/gain_hold/model/condor_ce_model_pkg.sv",
      "build/gain_hold/tb/condor_ce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cadence +seed=2",
      "+test=restart +seed=3",
      "+test=pilots +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6 +cfg_period_ns=20.9 +cfg_phase_ns=11.3",
      "+test=registers +seed=7 +cfg_period_ns=19.3 +cfg_phase_ns=5.1",
      "+test=commit +seed=8 +cfg_period_ns=20.7 +cfg_phase_ns=1.9",
      "+test=arith +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11 +cfg_period_ns=19.7 +cfg_phase_ns=7.7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/gain_hold/model/condor_ce_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/condor_ce_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
