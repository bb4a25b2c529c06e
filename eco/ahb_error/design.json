{
  "top": "mrc",
  "files": [
    "build/eco/src/rtl/mrc.sv",
    "build/eco/src/rtl/mrc_back_end.sv",
    "build/eco/src/rtl/mrc_clock_gate.sv",
    "build/eco/src/rtl/mrc_core_control.sv",
    "build/eco/src/rtl/mrc_divider.sv",
    "build/eco/src/rtl/mrc_edge_merge.sv",
    "build/eco/src/rtl/mrc_edge_table.sv",
    "build/eco/src/rtl/mrc_event_counter.sv",
    "build/eco/src/rtl/mrc_expand.sv",
    "build/eco/src/rtl/mrc_fig_in.sv",
    "build/eco/src/rtl/mrc_front_end.sv",
    "build/eco/src/rtl/mrc_handshake_sink.sv",
    "build/eco/src/rtl/mrc_handshake_source.sv",
    "build/eco/src/rtl/mrc_regs.sv",
    "build/eco/src/rtl/mrc_report.sv",
    "build/eco/src/rtl/mrc_report_find.sv",
    "build/eco/src/rtl/mrc_report_format.sv",
    "build/eco/src/rtl/mrc_report_queue.sv",
    "build/eco/src/rtl/mrc_reset_sync.sv",
    "build/eco/src/rtl/mrc_run_list.sv",
    "build/eco/src/rtl/mrc_scan_array.sv",
    "build/eco/src/rtl/mrc_scan_state.sv",
    "build/eco/src/rtl/mrc_span_build.sv",
    "build/eco/src/rtl/mrc_sram_256x32.sv",
    "build/eco/src/rtl/mrc_sram_256x64.sv",
    "build/eco/src/rtl/mrc_sram_64x256.sv",
    "build/eco/src/rtl/mrc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/tb/mrc_tb.sv"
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
  "model": "build/eco/src/model/mrc_model.py",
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
  }
}
