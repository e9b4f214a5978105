{
  "top": "saramacca_lq",
  "files": [
    "rtl/lq_pkg.sv",
    "rtl/lq_clock_gate.sv",
    "rtl/lq_sync.sv",
    "rtl/lq_reset_sync.sv",
    "rtl/lq_sram_64x64.sv",
    "rtl/lq_sram_128x64.sv",
    "rtl/lq_entries.sv",
    "rtl/lq_alloc.sv",
    "rtl/lq_commit.sv",
    "rtl/lq_writeback.sv",
    "rtl/lq_clear.sv",
    "rtl/lq_ssbf.sv",
    "rtl/lq_invf.sv",
    "rtl/lq_check.sv",
    "rtl/lq_reexec.sv",
    "rtl/lq_arbiter.sv",
    "rtl/lq_compare.sv",
    "rtl/lq_ahb_slave.sv",
    "rtl/lq_regs_core.sv",
    "rtl/lq_regs.sv",
    "rtl/saramacca_lq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "saramacca_lq_tb",
    "files": [
      "tb/macros/fakeregfile_64x64.v",
      "tb/macros/fakeregfile_128x64.v",
      "tb/lq_tb_pkg.sv",
      "tb/saramacca_lq_port_checks.sv",
      "tb/saramacca_lq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=filters",
      "+test=stamps",
      "+test=latency",
      "+test=full",
      "+test=reexec",
      "+test=resets",
      "+test=registers",
      "+test=corners +squash"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings",
    "sdc": [
      "constraints/saramacca_lq_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
