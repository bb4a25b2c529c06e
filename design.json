{
  "top": "mrc",
  "files": [
    "rtl/mrc.sv",
    "rtl/mrc_back_end.sv",
    "rtl/mrc_clock_gate.sv",
    "rtl/mrc_core_control.sv",
    "rtl/mrc_divider.sv",
    "rtl/mrc_edge_merge.sv",
    "rtl/mrc_edge_table.sv",
    "rtl/mrc_event_counter.sv",
    "rtl/mrc_expand.sv",
    "rtl/mrc_fig_in.sv",
    "rtl/mrc_front_end.sv",
    "rtl/mrc_handshake_sink.sv",
    "rtl/mrc_handshake_source.sv",
    "rtl/mrc_regs.sv",
    "rtl/mrc_report.sv",
    "rtl/mrc_report_find.sv",
    "rtl/mrc_report_format.sv",
    "rtl/mrc_report_queue.sv",
    "rtl/mrc_reset_sync.sv",
    "rtl/mrc_run_list.sv",
    "rtl/mrc_scan_array.sv",
    "rtl/mrc_scan_state.sv",
    "rtl/mrc_span_build.sv",
    "rtl/mrc_sram_256x32.sv",
    "rtl/mrc_sram_256x64.sv",
    "rtl/mrc_sram_64x256.sv",
    "rtl/mrc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ahb_hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mrc_tb",
    "files": [
      "tb/mrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ready_toggle",
      "+test=ready_random +seed=7",
      "+test=pauses +seed=3",
      "+test=dense_records",
      "+test=crossed_insert",
      "+test=frames",
      "+test=rejects",
      "+test=one_row_figures",
      "+test=config_midframe",
      "+test=discard",
      "+test=resets +errors=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mrc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mrc_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "MRC_LANES=16"
  ]
}
