{
  "top": "tmem",
  "files": [
    "build/eco/src/rtl/tmem_pkg.sv",
    "build/eco/src/rtl/tmem_clock_gate.sv",
    "build/eco/src/rtl/tmem_issue_fifo.sv",
    "build/eco/src/rtl/tmem_issue_alloc.sv",
    "build/eco/src/rtl/tmem_issue_barrier.sv",
    "build/eco/src/rtl/tmem_issue_credit.sv",
    "build/eco/src/rtl/tmem_regfile.sv",
    "build/eco/src/rtl/tmem_issue_queue.sv",
    "build/eco/src/rtl/tmem_issue_table.sv",
    "build/eco/src/rtl/tmem_issue.sv",
    "build/eco/src/rtl/tmem_port_in.sv",
    "build/eco/src/rtl/tmem_port_out.sv",
    "build/eco/src/rtl/tmem_quadrant_arbiter.sv",
    "build/eco/src/rtl/tmem_quadrant_load_queue.sv",
    "build/eco/src/rtl/tmem_quadrant_mma_queue.sv",
    "build/eco/src/rtl/tmem_quadrant_pending.sv",
    "build/eco/src/rtl/tmem_quadrant_slice.sv",
    "build/eco/src/rtl/tmem_quadrant_stream.sv",
    "build/eco/src/rtl/tmem_quadrant_writeback.sv",
    "build/eco/src/rtl/tmem_sram_bank.sv",
    "build/eco/src/rtl/tmem_quadrant_bypass.sv",
    "build/eco/src/rtl/tmem_quadrant.sv",
    "build/eco/src/rtl/tmem_sync.sv",
    "build/eco/src/rtl/tmem_regport.sv",
    "build/eco/src/rtl/tmem_reset_sync.sv",
    "build/eco/src/rtl/tmem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmem_tb",
    "files": [
      "build/eco/src/tb/tmem_tb_pkg.sv",
      "build/eco/src/model/tmem_model.sv",
      "build/eco/src/tb/tmem_tc_writeback.sv",
      "build/eco/src/tb/tmem_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=allocator",
      "+test=barriers",
      "+test=backpressure",
      "+test=errors +then=copy_pins",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=regport",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/tmem_model.sv",
  "macros": [
    "tmem_quadrant",
    "tmem_issue",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmem/config.mk",
    "sdc": [
      "constraints/tmem.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_column",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
