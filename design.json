{
  "top": "psfp",
  "files": [
    "rtl/psfp_sync.sv",
    "rtl/psfp_reset_sync.sv",
    "rtl/psfp_clock_gate.sv",
    "rtl/psfp_sram_sp256x64.sv",
    "rtl/psfp_sram_sp256x16.sv",
    "rtl/psfp_sram_sp256x48.sv",
    "rtl/psfp_sram_tp256x32.sv",
    "rtl/psfp_apb.sv",
    "rtl/psfp_config.sv",
    "rtl/psfp_ingress.sv",
    "rtl/psfp_hash.sv",
    "rtl/psfp_cam.sv",
    "rtl/psfp_stream_id.sv",
    "rtl/psfp_filter.sv",
    "rtl/psfp_time_dist.sv",
    "rtl/psfp_gate_timer.sv",
    "rtl/psfp_gate_refill.sv",
    "rtl/psfp_gate_decision.sv",
    "rtl/psfp_gate_array.sv",
    "rtl/psfp_meter.sv",
    "rtl/psfp_verdict.sv",
    "rtl/psfp_counters.sv",
    "rtl/psfp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "psfp_tb",
    "files": ["tb/psfp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=lookup", "+test=meter", "+test=gate", "+test=timestep", "+test=counters", "+test=reset_core", "+test=reset_apb", "+test=config_race", "+test=meter_sweep", "+test=edges"]
  },
  "spec": "doc/plan.rst",
  "model": "model/psfp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "die_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
