{
  "top": "acr_top",
  "files": [
    "build/src/rtl/acr_sine_pkg.sv",
    "build/src/rtl/acr_sync.sv",
    "build/src/rtl/acr_reset_sync.sv",
    "build/src/rtl/acr_clkgate.sv",
    "build/src/rtl/acr_sram.sv",
    "build/src/rtl/acr_cmac.sv",
    "build/src/rtl/acr_sine.sv",
    "build/src/rtl/acr_tracker.sv",
    "build/src/rtl/acr_comb.sv",
    "build/src/rtl/acr_sequencer.sv",
    "build/src/rtl/acr_lane_regs.sv",
    "build/src/rtl/acr_bist_engine.sv",
    "build/src/rtl/acr_lane.sv",
    "build/src/rtl/acr_apb_slave.sv",
    "build/src/rtl/acr_reg_bridge.sv",
    "build/src/rtl/acr_shared_regs.sv",
    "build/src/rtl/acr_tap.sv",
    "build/src/rtl/acr_bist_ctrl.sv",
    "build/src/rtl/acr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.4796, "target_ns": 8.4796},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "preset_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "acr_tb",
    "files": ["build/src/tb/acr_tb.sv"],
    "inc": [],
    "data": ["build/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=delay_a",
      "+test=delay_b",
      "+test=dchange",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=tap",
      "+test=overrun",
      "+test=regs",
      "+test=bist_status"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src/model/acr_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": 11.0},
  "lineage": {"kind": "own", "documents": []}
}
