{
  "top": "ipred",
  "files": [
    "rtl/sram_256x128.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/ipred.v",
    "rtl/command_decoder.v",
    "rtl/mode_table.v",
    "rtl/block_sequencer.v",
    "rtl/neighbor_store.v",
    "rtl/reference_builder.v",
    "rtl/reconstruction.v",
    "rtl/window_shifter.v",
    "rtl/angular_lane.v",
    "rtl/angular_predictor.v",
    "rtl/weighting.v",
    "rtl/cross_component.v",
    "rtl/residual_buffer.v",
    "rtl/memory_bist.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipred_tb",
    "files": [
      "tb/ipred_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=modes +seed=1",
      "+test=dt +seed=1",
      "+test=sawp +seed=1",
      "+test=tscpm +seed=1",
      "+test=cu64 +seed=1",
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=reset +seed=3",
      "+test=bist +seed=1",
      "+test=config +seed=1",
      "+test=narrow +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ipred_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
