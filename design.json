{
  "top": "brioude_cal",
  "files": [
    "rtl/cal_pkg.sv",
    "rtl/cal_sync.sv",
    "rtl/cal_reset_sync.sv",
    "rtl/cal_clock_gate.sv",
    "rtl/cal_bist_collar.sv",
    "rtl/cal_table_2p.sv",
    "rtl/cal_buffer_1p.sv",
    "rtl/cal_seq_input.sv",
    "rtl/cal_adc_capture.sv",
    "rtl/cal_lane.sv",
    "rtl/cal_dac_output.sv",
    "rtl/cal_record_buffers.sv",
    "rtl/cal_mac.sv",
    "rtl/cal_correlator.sv",
    "rtl/cal_estimator.sv",
    "rtl/cal_write_bus.sv",
    "rtl/cal_bist.sv",
    "rtl/cal_control.sv",
    "rtl/cal_ring.sv",
    "rtl/brioude_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.33,
      "target_ns": 8.33
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "brioude_cal_tb",
    "files": [
      "tb/tb_reference_pkg.sv",
      "tb/brioude_cal_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=search",
      "+test=walk",
      "+test=converge",
      "+test=bist",
      "+test=resets_core",
      "+test=resets_ring",
      "+test=resets_both",
      "+test=clipping"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/brioude_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/brioude_cal_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
