{
  "top": "pe_tile",
  "files": [
    "rtl/pe_tile.sv",
    "rtl/pe_chain_node.sv",
    "rtl/pe_chunk_counter.sv",
    "rtl/pe_clock_gate.sv",
    "rtl/pe_context_table.sv",
    "rtl/pe_engine.sv",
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
    "rtl/pe_router.sv",
    "rtl/pe_router_route.sv",
    "rtl/pe_sched.sv",
    "rtl/pe_send_unit.sv",
    "rtl/pe_stream_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pe_tile_tb",
    "files": [
      "model/pe_model_pkg.sv",
      "tb/pe_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/pe_tile_arith.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=batch",
      "+test=schedule",
      "+test=mesh",
      "+test=config",
      "+test=reset",
      "+test=notch_h",
      "+test=ack_lane",
      "+test=routed_rate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pe_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pe_tile.func.sdc"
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
