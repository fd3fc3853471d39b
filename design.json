{
  "top": "dmd_engine",
  "files": [
    "rtl/clock_gate.v", "rtl/sync_bit.v", "rtl/reset_sync.v",
    "rtl/sram_state.v", "rtl/sram_time.v", "rtl/sram_cells.v", "rtl/sram_queue.v",
    "rtl/queue_node.v", "rtl/event_queue.v",
    "rtl/predict_unit.v", "rtl/event_min.v", "rtl/cell_walker.v", "rtl/particle_store.v",
    "rtl/commit_unit.v", "rtl/mesh_port.v", "rtl/config_ring.v", "rtl/bist_controller.v",
    "rtl/dmd_engine.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dmd_engine_tb",
    "files": ["tb/dmd_engine_tb.v"],
    "inc": [],
    "data": ["tests/cases"],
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
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmd_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_256x34", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_event", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
