{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_sync.v",
    "rtl/mxu_reset_sync.v",
    "rtl/mxu_clock_gate.v",
    "rtl/mxu_sram_collar.v",
    "rtl/mxu_sram_256x128.v",
    "rtl/mxu_sram_256x64.v",
    "rtl/mxu_bist_engine.v",
    "rtl/mxu_tile.v",
    "rtl/mxu_tile_column_queue.v",
    "rtl/mxu_tile_command.v",
    "rtl/mxu_tile_crossbar.v",
    "rtl/mxu_tile_fill.v",
    "rtl/mxu_tile_index_reader.v",
    "rtl/mxu_tile_lane.v",
    "rtl/mxu_tile_operand_buffer.v",
    "rtl/mxu_tile_result.v",
    "rtl/mxu_tile_scheduler.v",
    "rtl/mxu_tile_unpacker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mxu_cluster_tb",
    "files": [
      "rtl/mxu_cluster.v",
      "rtl/mxu_cluster_arbiter.v",
      "rtl/mxu_cluster_bist.v",
      "rtl/mxu_cluster_crossbar.v",
      "rtl/mxu_cluster_dispatch.v",
      "rtl/mxu_cluster_egress.v",
      "rtl/mxu_cluster_fill_queue.v",
      "rtl/mxu_cluster_gated_register.v",
      "rtl/mxu_cluster_ingress.v",
      "rtl/mxu_cluster_regfile.v",
      "rtl/mxu_cluster_regport.v",
      "rtl/mxu_cluster_result_queue.v",
      "rtl/mxu_cluster_return.v",
      "rtl/mxu_cluster_staging.v",
      "tb/mxu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=virus_workload",
      "+test=dense",
      "+test=sparse +seed=1",
      "+test=sparse +seed=2",
      "+test=contention",
      "+test=backpressure",
      "+test=registers",
      "+test=bist +sram_fault",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=ordering",
      "+test=boundaries"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_tile/config.mk",
    "sdc": [
      "constraints/mxu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
