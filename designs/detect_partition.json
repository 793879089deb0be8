{
  "top": "detect_partition",
  "files": [
    "rtl/partition/channel_estimate.v",
    "rtl/partition/complex_multiplier.v",
    "rtl/partition/detect_engine.v",
    "rtl/partition/detect_partition.v",
    "rtl/partition/factor_cordic.v",
    "rtl/partition/factor_cordic_stage.v",
    "rtl/partition/factor_engine.v",
    "rtl/partition/factor_matrix.v",
    "rtl/partition/factor_output.v",
    "rtl/partition/factor_store.v",
    "rtl/partition/pipe.v",
    "rtl/partition/result_output.v",
    "rtl/partition/tone_input.v",
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_1p_256x48.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "detect_partition_tb",
    "files": [
      "tb/detect_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/partition"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=backpressure",
      "+test=config",
      "+test=realtime",
      "+test=reset",
      "+test=restart",
      "+test=stall",
      "+test=workload",
      "+test=estimate",
      "+test=race",
      "+test=resync",
      "+test=reclaim",
      "+test=reset +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bullace_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/detect_partition/setup.tcl",
    "sdc": [
      "constraints/detect_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tone_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}