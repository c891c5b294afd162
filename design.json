{
  "top": "rpe",
  "files": [
    "rtl/rpe_pkg.sv",
    "rtl/rpe_fam.sv",
    "rtl/rpe_cmul.sv",
    "rtl/rpe_sram_256x64.sv",
    "rtl/rpe_sram_256x128.sv",
    "rtl/rpe_sram_64x256.sv",
    "rtl/rpe_sram_64x28.sv",
    "rtl/rpe_clock_gate.sv",
    "rtl/rpe_sync.sv",
    "rtl/rpe_reset_sync.sv",
    "rtl/rpe_capture.sv",
    "rtl/rpe_correlator.sv",
    "rtl/rpe_tracker.sv",
    "rtl/rpe_corrector.sv",
    "rtl/rpe_lane.sv",
    "rtl/rpe_power_unit.sv",
    "rtl/rpe_evaluator.sv",
    "rtl/rpe_table_port.sv",
    "rtl/rpe_dpd_port.sv",
    "rtl/rpe_regs.sv",
    "rtl/rpe_sequencer.sv",
    "rtl/rpe_ring_node.sv",
    "rtl/rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rpe_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram7_64x28.sv",
      "tb/rpe_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=first_slot",
      "+test=average",
      "+test=gain_track",
      "+test=window",
      "+test=capture",
      "+test=skip",
      "+test=weight_load",
      "+test=backpressure +seed=3",
      "+test=core_reset +seed=5",
      "+test=ring +seed=7",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpe_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/rpe_func.sdc"]},
  "goal": {"figure": "grid_pass_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Implementation of Low Power, Low Delay Fused Add-Multiply Operator Using Prefix Adders"]}
}
