{
  "top": "kuusamo",
  "files": [
    "rtl/kuusamo_lane_pkg.sv",
    "rtl/kuusamo_sync.sv",
    "rtl/kuusamo_clock_gate.sv",
    "rtl/kuusamo_sram_256x128.sv",
    "rtl/kuusamo_sram_256x32.sv",
    "rtl/kuusamo_lane.sv",
    "rtl/kuusamo_lane_address_counter.sv",
    "rtl/kuusamo_lane_control.sv",
    "rtl/kuusamo_lane_crossbar.sv",
    "rtl/kuusamo_lane_decompress.sv",
    "rtl/kuusamo_lane_job_queue.sv",
    "rtl/kuusamo_lane_metadata.sv",
    "rtl/kuusamo_lane_packer.sv",
    "rtl/kuusamo_lane_read_request.sv",
    "rtl/kuusamo_lane_reader.sv",
    "rtl/kuusamo_lane_recompress.sv",
    "rtl/kuusamo_lane_ring_receive.sv",
    "rtl/kuusamo_lane_ring_transmit.sv",
    "rtl/kuusamo_lane_status.sv",
    "rtl/kuusamo_lane_tile_buffer.sv",
    "rtl/kuusamo_lane_unpack.sv",
    "rtl/kuusamo_ahb_regs.sv",
    "rtl/kuusamo_desc_queue.sv",
    "rtl/kuusamo_event_sync.sv",
    "rtl/kuusamo_pipelined_adder.sv",
    "rtl/kuusamo_port_stage.sv",
    "rtl/kuusamo_read_arbiter.sv",
    "rtl/kuusamo_read_return.sv",
    "rtl/kuusamo_reset.sv",
    "rtl/kuusamo_round_robin.sv",
    "rtl/kuusamo_route_fifo.sv",
    "rtl/kuusamo_splitter.sv",
    "rtl/kuusamo_status_collect.sv",
    "rtl/kuusamo_step_counter.sv",
    "rtl/kuusamo_table.sv",
    "rtl/kuusamo_write_arbiter.sv",
    "rtl/kuusamo_write_bus.sv",
    "rtl/kuusamo.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kuusamo_tb",
    "files": [
      "tb/kuusamo_tb_ahb.sv",
      "tb/kuusamo_tb_memory.sv",
      "tb/kuusamo_tb_scoreboard.sv",
      "tb/kuusamo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=offsets",
      "+test=matched_edges",
      "+test=burst",
      "+test=stress",
      "+test=errors",
      "+test=engine_reset",
      "+test=fabric_reset",
      "+test=table_reset",
      "+test=queue",
      "+test=workload",
      "+test=protocol"
    ]
  },
  "flow": {
    "config": "flow/kuusamo/config.mk",
    "sdc": [
      "constraints/kuusamo_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mismatched_cycles_per_tile",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/kuusamo_model.py",
  "macros": [
    "kuusamo_lane",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
