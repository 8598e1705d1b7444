{
  "top": "pe_array",
  "files": [
    "rtl/pe_array.sv",
    "rtl/pe_ahb_slave.sv",
    "rtl/pe_cdc_fifo.sv",
    "rtl/pe_cdc_handshake.sv",
    "rtl/pe_chain_head.sv",
    "rtl/pe_chain_node.sv",
    "rtl/pe_chunk_counter.sv",
    "rtl/pe_clock_gate.sv",
    "rtl/pe_context_table.sv",
    "rtl/pe_csr.sv",
    "rtl/pe_engine.sv",
    "rtl/pe_event_counter.sv",
    "rtl/pe_fp32_add.sv",
    "rtl/pe_fu.sv",
    "rtl/pe_inject.sv",
    "rtl/pe_issue.sv",
    "rtl/pe_istore.sv",
    "rtl/pe_link_buffer.sv",
    "rtl/pe_member_offset.sv",
    "rtl/pe_mode_engine.sv",
    "rtl/pe_opstore.sv",
    "rtl/pe_prefix_add.sv",
    "rtl/pe_reset_sync.sv",
    "rtl/pe_router.sv",
    "rtl/pe_router_route.sv",
    "rtl/pe_sched.sv",
    "rtl/pe_send_unit.sv",
    "rtl/pe_stream_buffer.sv",
    "rtl/pe_sync.sv",
    "rtl/pe_task_tracker.sv",
    "rtl/pe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pe_array_tb",
    "files": [
      "model/pe_model_pkg.sv",
      "tb/pe_array_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/pe_array_workload_kat.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=channels",
      "+test=withhold",
      "+test=fab_reset",
      "+test=core_reset",
      "+test=modes",
      "+test=programs",
      "+test=turns",
      "+test=streams",
      "+test=reset_repeat",
      "+test=reset_order",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pe_model_pkg.sv",
  "macros": [
    "pe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pe_array.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Improving Utilization of Dataflow Unit for Multi-Batch Processing, Sections 4.2 and 4.3"
    ]
  }
}
