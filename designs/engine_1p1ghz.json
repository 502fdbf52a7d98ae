{
  "top": "peacock_engine",
  "files": [
    "rtl/common/peacock_clock_gate.sv",
    "rtl/common/peacock_sync.sv",
    "rtl/memory/peacock_land_ram.sv",
    "rtl/memory/peacock_rf_ram.sv",
    "rtl/memory/peacock_table_ram.sv",
    "rtl/tile/peacock_tile_pkg.sv",
    "rtl/tile/peacock_multiplier.sv",
    "rtl/tile/peacock_accumulator.sv",
    "rtl/tile/peacock_reduce.sv",
    "rtl/tile/peacock_staging.sv",
    "rtl/tile/peacock_rf_port.sv",
    "rtl/tile/peacock_tile_control.sv",
    "rtl/tile/peacock_tile_node.sv",
    "rtl/tile/peacock_tile.sv",
    "rtl/engine/peacock_entry_reduce.sv",
    "rtl/engine/peacock_async_fifo.sv",
    "rtl/engine/peacock_ring_reset.sv",
    "rtl/engine/peacock_ring_node.sv",
    "rtl/engine/peacock_internal_ring.sv",
    "rtl/engine/peacock_ring_master.sv",
    "rtl/engine/peacock_feeder.sv",
    "rtl/engine/peacock_eq_broadcast.sv",
    "rtl/engine/peacock_adder_tree.sv",
    "rtl/engine/peacock_round_sequencer.sv",
    "rtl/engine/peacock_job_control.sv",
    "rtl/engine/peacock_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "peacock_tb",
    "files": [
      "tb/peacock_tb_pkg.sv",
      "tb/peacock_ring_host.sv",
      "tb/peacock_stream_driver.sv",
      "tb/peacock_transcript.sv",
      "tb/peacock_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=gaps",
      "+test=backpressure",
      "+test=tlast",
      "+test=refused",
      "+test=noncanonical",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=final_flag"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/peacock_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "peacock_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/engine_func.sdc",
      "constraints/engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fold_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
