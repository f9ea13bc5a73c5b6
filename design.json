{
  "top": "pingtung_af",
  "files": [
    "rtl/af_sync2.v",
    "rtl/af_reset_sync.v",
    "rtl/af_clock_gate.v",
    "rtl/af_spectrum_bank.v",
    "rtl/af_work_bank.v",
    "rtl/af_table_bank.v",
    "rtl/af_phase.v",
    "rtl/af_lane.v",
    "rtl/af_read_xbar.v",
    "rtl/af_write_xbar.v",
    "rtl/af_butterfly.v",
    "rtl/af_metric.v",
    "rtl/af_sequencer.v",
    "rtl/af_golden.v",
    "rtl/af_datapath.v",
    "rtl/af_reg_port.v",
    "rtl/af_reg_bank.v",
    "rtl/af_input_unit.v",
    "rtl/af_result_unit.v",
    "rtl/af_bist.v",
    "rtl/pingtung_af.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pingtung_af_tb",
    "files": ["tb/pingtung_af_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=search", "+test=bracket", "+test=tone", "+test=registers", "+test=framing", "+test=resets", "+test=bist", "+test=reset_edges"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pingtung_af_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_candidate_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
