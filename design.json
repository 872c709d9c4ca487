{
  "top": "ambriza_raw",
  "files": [
    "rtl/ahb_slave.sv",
    "rtl/ambriza_raw.sv",
    "rtl/clock_gate.sv",
    "rtl/collection_stage.sv",
    "rtl/lane.sv",
    "rtl/lane_aligner.sv",
    "rtl/lane_bit_feeder.sv",
    "rtl/lane_buffer_ram.sv",
    "rtl/lane_coefficients.sv",
    "rtl/lane_expected.sv",
    "rtl/lane_grader.sv",
    "rtl/lane_interpolator.sv",
    "rtl/lane_sample.sv",
    "rtl/lane_settings.sv",
    "rtl/lane_stats.sv",
    "rtl/lane_sync_detector.sv",
    "rtl/lane_timing_loop.sv",
    "rtl/lane_writer.sv",
    "rtl/log_controller.sv",
    "rtl/log_ram.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_cycle_counter.sv",
    "rtl/scan_out_gate.sv",
    "rtl/start_queue.sv",
    "rtl/stats_carry.sv",
    "rtl/stats_window.sv",
    "rtl/sync_bits.sv",
    "rtl/wb_distributor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ambriza_raw_tb",
    "files": [
      "tb/ambriza_raw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sample_reset",
      "+test=fabric_reset",
      "+test=enable_midstream",
      "+test=dropout",
      "+test=starved",
      "+test=partial_word",
      "+test=write_pauses",
      "+test=lost",
      "+test=log_reads",
      "+test=buffer_limits",
      "+test=ahb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lane_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ambriza_raw.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}