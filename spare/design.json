{
  "top": "saramacca_lq",
  "files": [
    "build/spare/src/rtl/lq_pkg.sv",
    "build/spare/src/rtl/lq_clock_gate.sv",
    "build/spare/src/rtl/lq_sync.sv",
    "build/spare/src/rtl/lq_reset_sync.sv",
    "build/spare/src/rtl/lq_sram_64x64.sv",
    "build/spare/src/rtl/lq_sram_128x64.sv",
    "build/spare/src/rtl/lq_entries.sv",
    "build/spare/src/rtl/lq_alloc.sv",
    "build/spare/src/rtl/lq_commit.sv",
    "build/spare/src/rtl/lq_writeback.sv",
    "build/spare/src/rtl/lq_clear.sv",
    "build/spare/src/rtl/lq_ssbf.sv",
    "build/spare/src/rtl/lq_invf.sv",
    "build/spare/src/rtl/lq_check.sv",
    "build/spare/src/rtl/lq_reexec.sv",
    "build/spare/src/rtl/lq_arbiter.sv",
    "build/spare/src/rtl/lq_compare.sv",
    "build/spare/src/rtl/lq_ahb_slave.sv",
    "build/spare/src/rtl/lq_regs_core.sv",
    "build/spare/src/rtl/lq_regs.sv",
    "build/spare/src/rtl/saramacca_lq.sv"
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
      "build/spare/src/tb/macros/fakeregfile_64x64.v",
      "build/spare/src/tb/macros/fakeregfile_128x64.v",
      "build/spare/src/tb/lq_tb_pkg.sv",
      "build/spare/src/tb/saramacca_lq_port_checks.sv",
      "build/spare/src/tb/saramacca_lq_tb.sv"
    ],
    "inc": [
      "build/spare/src/tb"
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
      "+test=corners +squash",
      "+test=urgency +stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/spare/src/model/reference.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings_spare",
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
