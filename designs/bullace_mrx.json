{
  "top": "bullace_mrx",
  "files": [
    "rtl/top/axi_config.v",
    "rtl/top/bullace_mrx.v",
    "rtl/top/clock_reset.v",
    "rtl/top/corner_turn.v",
    "rtl/top/fft.v",
    "rtl/top/fft_butterfly.v",
    "rtl/top/fft_complex_multiplier.v",
    "rtl/top/fft_delay_line.v",
    "rtl/top/fft_last_twiddle.v",
    "rtl/top/fft_sram_stage.v",
    "rtl/top/fft_stage.v",
    "rtl/top/fft_twiddle.v",
    "rtl/top/fft_twiddle_rom.v",
    "rtl/top/register_fifo.v",
    "rtl/top/result_merge.v",
    "rtl/top/reset_pipeline.v",
    "rtl/top/sample_input.v",
    "rtl/top/tone_link.v",
    "rtl/top/tone_split.v",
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
    "rtl/common/clock_buffer.v",
    "rtl/common/clock_gate.v",
    "rtl/common/clock_mux.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_1p_256x48.v",
    "rtl/common/sram_2p_256x32.v"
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
    "top": "bullace_mrx_tb",
    "files": [
      "tb/bullace_mrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=axi",
      "+test=backpressure",
      "+test=gaps",
      "+test=resets",
      "+test=sweep",
      "+test=sync",
      "+test=interferer",
      "+test=abandon",
      "+test=poweron +verilator+rand+reset+2",
      "+test=poweron_axi +verilator+rand+reset+2",
      "+test=shadow +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bullace_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "detect_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bullace_mrx/setup.tcl",
    "sdc": [
      "constraints/bullace_mrx/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ]
}
