{
  "top": "shard",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sram_256x128.v",
    "rtl/common/sram_256x256.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sync_cell.v",
    "rtl/shard/applier.v",
    "rtl/shard/bank_scheduler.v",
    "rtl/shard/collision.v",
    "rtl/shard/dirty_map.v",
    "rtl/shard/egress_stage.v",
    "rtl/shard/event_queue.v",
    "rtl/shard/merge.v",
    "rtl/shard/ring_node.v",
    "rtl/shard/shard.v",
    "rtl/shard/table_clear.v",
    "rtl/shard/walker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "publisher_tb",
    "files": [
      "rtl/top/gap_fill.v",
      "rtl/top/ingest.v",
      "rtl/top/publisher.v",
      "rtl/top/reset_control.v",
      "rtl/top/ring_controller.v",
      "rtl/top/shard_port.v",
      "rtl/top/slot_select.v",
      "rtl/top/steer.v",
      "rtl/top/tdma.v",
      "rtl/top/top_ring_node.v",
      "tb/publisher_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=gap,held_delta",
      "+test=ring,band_base,replay_enable,replay_reset +cases=tests/cases",
      "+test=same_level",
      "+test=busy_level,dirty_race",
      "+test=backpressure",
      "+test=errors",
      "+test=stamps,stamp_placement,quiet_stamp"
    ],
    "instance": "dut.u_shard0"
  },
  "spec": "doc/interface.rst",
  "model": "model/publisher_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/shard.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
