{
  "top": "bullace_mrx",
  "files": [
    "build/bullace_mrx_eco1/source/rtl/top/axi_config.v",
    "build/bullace_mrx_eco1/source/rtl/top/bullace_mrx.v",
    "build/bullace_mrx_eco1/source/rtl/top/clock_reset.v",
    "build/bullace_mrx_eco1/source/rtl/top/corner_turn.v",
    "build/bullace_mrx_eco1/source/rtl/top/count_take.v",
    "build/bullace_mrx_eco1/source/rtl/top/count_update.v",
    "build/bullace_mrx_eco1/source/rtl/top/fft.v",
    "build/bullace_mrx_eco1/source/rtl/top/fft_butterfly.v",
    "build/bullace_mrx_eco1/source/rtl/top/fft_complex_multiplier.v",
    "build/bullace_mrx_eco1/source/rtl/top/fft_delay_line.v",
    "build/bullace_mrx_eco1/source/rtl/top/fft_last_twiddle.v",
    "build/bullace_mrx_eco1/source/rtl/top/fft_sram_stage.v",
    "build/bullace_mrx_eco1/source/rtl/top/fft_stage.v",
    "build/bullace_mrx_eco1/source/rtl/top/fft_twiddle.v",
    "build/bullace_mrx_eco1/source/rtl/top/fft_twiddle_rom.v",
    "build/bullace_mrx_eco1/source/rtl/top/register_fifo.v",
    "build/bullace_mrx_eco1/source/rtl/top/result_merge.v",
    "build/bullace_mrx_eco1/source/rtl/top/reset_pipeline.v",
    "build/bullace_mrx_eco1/source/rtl/top/sample_input.v",
    "build/bullace_mrx_eco1/source/rtl/top/take_pick.v",
    "build/bullace_mrx_eco1/source/rtl/top/take_replace.v",
    "build/bullace_mrx_eco1/source/rtl/top/tone_link.v",
    "build/bullace_mrx_eco1/source/rtl/top/tone_split.v",
    "build/bullace_mrx_eco1/source/rtl/partition/channel_estimate.v",
    "build/bullace_mrx_eco1/source/rtl/partition/complex_multiplier.v",
    "build/bullace_mrx_eco1/source/rtl/partition/detect_engine.v",
    "build/bullace_mrx_eco1/source/rtl/partition/detect_partition.v",
    "build/bullace_mrx_eco1/source/rtl/partition/factor_cordic.v",
    "build/bullace_mrx_eco1/source/rtl/partition/factor_cordic_stage.v",
    "build/bullace_mrx_eco1/source/rtl/partition/factor_engine.v",
    "build/bullace_mrx_eco1/source/rtl/partition/factor_matrix.v",
    "build/bullace_mrx_eco1/source/rtl/partition/factor_output.v",
    "build/bullace_mrx_eco1/source/rtl/partition/factor_store.v",
    "build/bullace_mrx_eco1/source/rtl/partition/pipe.v",
    "build/bullace_mrx_eco1/source/rtl/partition/result_output.v",
    "build/bullace_mrx_eco1/source/rtl/partition/tone_input.v",
    "build/bullace_mrx_eco1/source/rtl/common/clock_buffer.v",
    "build/bullace_mrx_eco1/source/rtl/common/clock_gate.v",
    "build/bullace_mrx_eco1/source/rtl/common/clock_mux.v",
    "build/bullace_mrx_eco1/source/rtl/common/reset_sync.v",
    "build/bullace_mrx_eco1/source/rtl/common/sram_1p_256x48.v",
    "build/bullace_mrx_eco1/source/rtl/common/sram_2p_256x32.v"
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
      "build/bullace_mrx_eco1/source/tb/bullace_mrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bullace_mrx_eco1/source/tests/cases/top"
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
  "model": "build/bullace_mrx_eco1/source/model/bullace_model.py",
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
