{
  "top": "vertex_grouper",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset_control.sv",
    "rtl/cfg_port.sv",
    "rtl/config_registers.sv",
    "rtl/track_buffer.sv",
    "rtl/edge_bank.sv",
    "rtl/vertex_sum.sv",
    "rtl/loader.sv",
    "rtl/edge_finder.sv",
    "rtl/edge_writer.sv",
    "rtl/load_stage.sv",
    "rtl/index_decoder.sv",
    "rtl/label_forward.sv",
    "rtl/conflict_merge.sv",
    "rtl/label_file.sv",
    "rtl/propagation_lane.sv",
    "rtl/sweep_control.sv",
    "rtl/compactor.sv",
    "rtl/association.sv",
    "rtl/group_stage.sv",
    "rtl/divider.sv",
    "rtl/result_formatter.sv",
    "rtl/emit_stage.sv",
    "rtl/event_sequencer.sv",
    "rtl/vertex_grouper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vertex_grouper_tb",
    "files": [
      "sim/fakeram7_128x64.sv",
      "sim/fakeregfile_128x64.sv",
      "sim/fakeregfile_64x64.sv",
      "tb/vertex_grouper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_events",
      "+test=dr_cases",
      "+test=limits",
      "+test=backpressure",
      "+test=framing",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_transfer",
      "+test=status_handover"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vertex_grouper_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}