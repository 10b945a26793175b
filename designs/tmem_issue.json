{
  "top": "tmem_issue",
  "files": [
    "rtl/tmem_pkg.sv",
    "rtl/tmem_clock_gate.sv",
    "rtl/tmem_issue_fifo.sv",
    "rtl/tmem_issue_alloc.sv",
    "rtl/tmem_issue_barrier.sv",
    "rtl/tmem_issue_credit.sv",
    "rtl/tmem_regfile.sv",
    "rtl/tmem_issue_queue.sv",
    "rtl/tmem_issue_table.sv",
    "rtl/tmem_issue.sv"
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
    "top": "tmem_tb",
    "files": [
      "rtl/tmem_port_in.sv",
      "rtl/tmem_port_out.sv",
      "rtl/tmem_quadrant_arbiter.sv",
      "rtl/tmem_quadrant_load_queue.sv",
      "rtl/tmem_quadrant_mma_queue.sv",
      "rtl/tmem_quadrant_pending.sv",
      "rtl/tmem_quadrant_slice.sv",
      "rtl/tmem_quadrant_stream.sv",
      "rtl/tmem_quadrant_writeback.sv",
      "rtl/tmem_sram_bank.sv",
      "rtl/tmem_quadrant.sv",
      "rtl/tmem_sync.sv",
      "rtl/tmem_regport.sv",
      "rtl/tmem_reset_sync.sv",
      "rtl/tmem.sv",
      "tb/tmem_tb_pkg.sv",
      "model/tmem_model.sv",
      "tb/tmem_tc_writeback.sv",
      "tb/tmem_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_issue",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=allocator",
      "+test=barriers",
      "+test=backpressure",
      "+test=errors",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=regport",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmem_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmem_issue/config.mk",
    "sdc": [
      "constraints/tmem_issue.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
