{
  "top": "tukuche",
  "files": [
    "rtl/tukuche_pkg.sv",
    "rtl/accumulator.sv",
    "rtl/adc_dual10.sv",
    "rtl/adc_fifo.sv",
    "rtl/break_check.sv",
    "rtl/capture.sv",
    "rtl/capture_break.sv",
    "rtl/channel_dft.sv",
    "rtl/channelizer.sv",
    "rtl/chip_phase.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/correlator_feed.sv",
    "rtl/despread_context.sv",
    "rtl/despreader.sv",
    "rtl/dispatcher.sv",
    "rtl/dwell_control.sv",
    "rtl/history_port.sv",
    "rtl/lane.sv",
    "rtl/output_port.sv",
    "rtl/peak_detect.sv",
    "rtl/polyphase_coefficients.sv",
    "rtl/polyphase_filter.sv",
    "rtl/record_fifo.sv",
    "rtl/register_file.sv",
    "rtl/resampler.sv",
    "rtl/resampler_coefficients.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_port.sv",
    "rtl/search.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/symbol_correlator.sv",
    "rtl/symbol_engine.sv",
    "rtl/sync_bit.sv",
    "rtl/task_queue.sv",
    "rtl/tukuche.sv",
    "rtl/twiddle_rotator.sv",
    "rtl/window_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tukuche_tb",
    "files": [
      "tb/tukuche_tb_pkg.sv",
      "tb/ring_host.sv",
      "tb/ring_part.sv",
      "tb/output_receiver.sv",
      "tb/tukuche_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/chip",
      "tests/cases/directed"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +start=31",
      "+test=ring",
      "+test=offsets +start=35",
      "+test=zero_psdu +start=8",
      "+test=noise_frame +start=22",
      "+test=align,last_detect +start=3",
      "+test=resets,output_reset +start=39",
      "+test=search_reset +start=14",
      "+test=capture_reset +start=30",
      "+test=overflow +start=26",
      "+test=test_mode",
      "+test=break_states,break_extend,break_pause +start=17 +watchdog_us=8000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "search",
    "adc_dual10"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tukuche.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mhyp_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
