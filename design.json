{
  "top": "dmd_engine",
  "files": [
    "rtl/bist_controller.v",
    "rtl/cell_walker.v",
    "rtl/clock_gate.v",
    "rtl/commit_cell_class.v",
    "rtl/commit_datapath.v",
    "rtl/commit_divide.v",
    "rtl/commit_divide_step.v",
    "rtl/commit_dp_multiply.v",
    "rtl/commit_isqrt.v",
    "rtl/commit_isqrt_step.v",
    "rtl/commit_lane_total.v",
    "rtl/commit_unit.v",
    "rtl/commit_writeback.v",
    "rtl/config_ring.v",
    "rtl/event_min.v",
    "rtl/event_queue.v",
    "rtl/mesh_fifo.v",
    "rtl/mesh_port.v",
    "rtl/min_fifo.v",
    "rtl/particle_store.v",
    "rtl/predict_crossing.v",
    "rtl/predict_csa_tree.v",
    "rtl/predict_delay.v",
    "rtl/predict_discriminant.v",
    "rtl/predict_divide.v",
    "rtl/predict_isqrt.v",
    "rtl/predict_offset_product.v",
    "rtl/predict_square_rows.v",
    "rtl/predict_unit.v",
    "rtl/queue_node.v",
    "rtl/reset_sync.v",
    "rtl/ring_core_registers.v",
    "rtl/sram_cells.v",
    "rtl/sram_queue.v",
    "rtl/sram_state.v",
    "rtl/sram_time.v",
    "rtl/store_alloc.v",
    "rtl/sync_bit.v",
    "rtl/walker_neighbour.v",
    "rtl/walker_slots.v",
    "rtl/dmd_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmd_engine_tb",
    "files": [
      "tb/macro_port_monitor.v",
      "tb/commit_timing_monitor.v",
      "tb/dmd_engine_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=physics",
      "+test=halo",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min +seed=1",
      "+test=backpressure",
      "+test=bist",
      "+test=bist_fault +sram_fault=fakeram7_256x34",
      "+test=bist_fault +sram_fault=fakeram7_256x32 +sram_fault_until_ns=40000",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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