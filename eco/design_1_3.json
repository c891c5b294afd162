{
  "top": "rpe",
  "files": [
    "build/eco13/src/rtl/rpe_pkg.sv",
    "build/eco13/src/rtl/rpe_fam.sv",
    "build/eco13/src/rtl/rpe_cmul.sv",
    "build/eco13/src/rtl/rpe_sram_256x64.sv",
    "build/eco13/src/rtl/rpe_sram_256x128.sv",
    "build/eco13/src/rtl/rpe_sram_64x256.sv",
    "build/eco13/src/rtl/rpe_sram_64x28.sv",
    "build/eco13/src/rtl/rpe_clock_gate.sv",
    "build/eco13/src/rtl/rpe_sync.sv",
    "build/eco13/src/rtl/rpe_reset_sync.sv",
    "build/eco13/src/rtl/rpe_capture.sv",
    "build/eco13/src/rtl/rpe_correlator.sv",
    "build/eco13/src/rtl/rpe_tracker.sv",
    "build/eco13/src/rtl/rpe_corrector.sv",
    "build/eco13/src/rtl/rpe_lane.sv",
    "build/eco13/src/rtl/rpe_power_unit.sv",
    "build/eco13/src/rtl/rpe_evaluator.sv",
    "build/eco13/src/rtl/rpe_table_port.sv",
    "build/eco13/src/rtl/rpe_dpd_port.sv",
    "build/eco13/src/rtl/rpe_regs.sv",
    "build/eco13/src/rtl/rpe_sequencer.sv",
    "build/eco13/src/rtl/rpe_ring_node.sv",
    "build/eco13/src/rtl/rpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpe_tb",
    "files": [
      "build/eco13/src/tb/macros/fakeram_256x64.sv",
      "build/eco13/src/tb/macros/fakeram_256x128.sv",
      "build/eco13/src/tb/macros/fakeram7_64x256.sv",
      "build/eco13/src/tb/macros/fakeram7_64x28.sv",
      "build/eco13/src/tb/rpe_tb.sv"
    ],
    "inc": [
      "build/eco13/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=first_slot",
      "+test=average",
      "+test=gain_track",
      "+test=window",
      "+test=capture,capture_timeout_odd,capture_restart_odd",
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
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/rpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "grid_pass_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementation of Low Power, Low Delay Fused Add-Multiply Operator Using Prefix Adders"
    ]
  }
}
