{
  "top": "msr",
  "files": [
    "rtl/msr_clock_gate.v",
    "rtl/msr_sync.v",
    "rtl/msr_sram.v",
    "rtl/msr_input.v",
    "rtl/msr_corrector.v",
    "rtl/msr_updater.v",
    "rtl/msr_interleaver.v",
    "rtl/msr_adder.v",
    "rtl/msr_compressor.v",
    "rtl/msr_lane.v",
    "rtl/msr_deconv.v",
    "rtl/msr_regfile.v",
    "rtl/msr_apb.v",
    "rtl/msr_bist.v",
    "rtl/msr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msr_tb",
    "files": [
      "tb/msr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=slow",
      "+test=pause",
      "+test=random +seed=1",
      "+test=limits",
      "+test=apb +seed=3",
      "+test=bist +seed=4",
      "+test=reset +seed=5",
      "+test=tags",
      "+test=bist_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/msr_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/msr_func.sdc"
    ]
  },
  "goal": {
    "figure": "drain_over_bound_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
