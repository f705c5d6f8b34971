{
  "top": "search",
  "files": [
    "rtl/tukuche_pkg.sv",
    "rtl/accumulator.sv",
    "rtl/clock_gate.sv",
    "rtl/correlator_feed.sv",
    "rtl/dispatcher.sv",
    "rtl/dwell_control.sv",
    "rtl/lane.sv",
    "rtl/peak_detect.sv",
    "rtl/search.sv",
    "rtl/sram_512x64.sv",
    "rtl/task_queue.sv",
    "rtl/window_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tukuche_tb",
    "instance": "dut.u_search",
    "files": [
      "build/eco/rtl/adc_fifo.sv",
      "build/eco/rtl/break_check.sv",
      "build/eco/rtl/capture_break.sv",
      "build/eco/rtl/capture.sv",
      "build/eco/rtl/channel_dft.sv",
      "build/eco/rtl/channelizer.sv",
      "build/eco/rtl/chip_phase.sv",
      "build/eco/rtl/clock_mux.sv",
      "build/eco/rtl/clock_reset.sv",
      "build/eco/rtl/despread_context.sv",
      "build/eco/rtl/despreader.sv",
      "build/eco/rtl/history_port.sv",
      "build/eco/rtl/output_port.sv",
      "build/eco/rtl/polyphase_coefficients.sv",
      "build/eco/rtl/polyphase_filter.sv",
      "build/eco/rtl/record_fifo.sv",
      "build/eco/rtl/register_file.sv",
      "build/eco/rtl/resampler.sv",
      "build/eco/rtl/resampler_coefficients.sv",
      "build/eco/rtl/reset_mux.sv",
      "build/eco/rtl/reset_stage.sv",
      "build/eco/rtl/reset_sync.sv",
      "build/eco/rtl/ring_port.sv",
      "build/eco/rtl/sram_512x32.sv",
      "build/eco/rtl/symbol_correlator.sv",
      "build/eco/rtl/symbol_engine.sv",
      "build/eco/rtl/sync_bit.sv",
      "build/eco/rtl/tukuche.sv",
      "build/eco/rtl/twiddle_rotator.sv",
      "build/eco/tb/tukuche_tb_pkg.sv",
      "build/eco/tb/ring_host.sv",
      "build/eco/tb/ring_part.sv",
      "build/eco/tb/output_receiver.sv",
      "build/eco/tb/tukuche_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/chip"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +start=31",
      "+test=ring",
      "+test=offsets +start=35",
      "+test=zero_psdu +start=8",
      "+test=noise_frame +start=22",
      "+test=align,last_detect +start=3",
      "+test=resets +start=39",
      "+test=search_reset +start=14",
      "+test=capture_reset +start=30",
      "+test=overflow +start=26",
      "+test=test_mode",
      "+test=break_states,break_extend,break_pause +start=17 +watchdog_us=8000"
    ]
  },
  "spec": "doc/search.rst",
  "model": "model/search.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/search.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
