{
  "top": "ipred",
  "files": [
    "build/flow/eco_rtl/rtl/sram_256x128.v",
    "build/flow/eco_rtl/rtl/clock_gate.v",
    "build/flow/eco_rtl/rtl/clock_mux.v",
    "build/flow/eco_rtl/rtl/ipred.v",
    "build/flow/eco_rtl/rtl/command_decoder.v",
    "build/flow/eco_rtl/rtl/mode_table.v",
    "build/flow/eco_rtl/rtl/block_sequencer.v",
    "build/flow/eco_rtl/rtl/neighbor_store.v",
    "build/flow/eco_rtl/rtl/reference_builder.v",
    "build/flow/eco_rtl/rtl/reconstruction.v",
    "build/flow/eco_rtl/rtl/window_shifter.v",
    "build/flow/eco_rtl/rtl/angular_lane.v",
    "build/flow/eco_rtl/rtl/angular_predictor.v",
    "build/flow/eco_rtl/rtl/weighting.v",
    "build/flow/eco_rtl/rtl/cross_component.v",
    "build/flow/eco_rtl/rtl/residual_buffer.v",
    "build/flow/eco_rtl/rtl/memory_bist.v"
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
