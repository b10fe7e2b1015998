{
  "top": "fte",
  "files": [
    "rtl/fte_pkg.sv",
    "rtl/fte_reset_sync.sv",
    "rtl/fte_sync.sv",
    "rtl/fte_clock_gate.sv",
    "rtl/fte_sram_256x128.sv",
    "rtl/fte_regfile_64x64.sv",
    "rtl/fte_ecc_encode.sv",
    "rtl/fte_ecc_decode.sv",
    "rtl/fte_slice_queue.sv",
    "rtl/fte_slice_update.sv",
    "rtl/fte_slice_array.sv",
    "rtl/fte_slice_compare.sv",
    "rtl/fte_slice_result.sv",
    "rtl/fte_slice.sv",
    "rtl/fte_hash.sv",
    "rtl/fte_siphash.sv",
    "rtl/fte_front_credit.sv",
    "rtl/fte_front_lane.sv",
    "rtl/fte_front_mailbox.sv",
    "rtl/fte_front_owner.sv",
    "rtl/fte_front_regs.sv",
    "rtl/fte_front_rob.sv",
    "rtl/fte_front_update.sv",
    "rtl/fte_front_req_queue.sv",
    "rtl/fte_front_res_queue.sv",
    "rtl/fte_front_gather.sv",
    "rtl/fte_front_queues.sv",
    "rtl/fte_front.sv",
    "rtl/fte_xbar.sv",
    "rtl/fte_reg_bridge_mgmt.sv",
    "rtl/fte_reg_bridge_core.sv",
    "rtl/fte_reg_bridge.sv",
    "rtl/fte_mb_port.sv",
    "rtl/fte_res_port.sv",
    "rtl/fte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.671,
      "target_ns": 0.671
    },
    {
      "port": "mgmt_clk",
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
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fte_tb",
    "files": [
      "tb/fte_tb_monitor.sv",
      "tb/fte_tb.sv"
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
      "+test=updates",
      "+test=r1",
      "+test=r2",
      "+test=r3",
      "+test=r4",
      "+test=r5",
      "+test=r6",
      "+test=r18",
      "+test=r19",
      "+test=r21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "ref/engine.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "models/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "models/fakeregfile_64x64.sv"
    },
    {
      "name": "fte_slice"
    },
    {
      "name": "fte_front"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fte/config.mk",
    "sdc": [
      "constraints/fte.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
