{
  "top": "dmc",
  "files": [
    "rtl/dmc_sync.v",
    "rtl/dmc_rst.v",
    "rtl/dmc_icg.v",
    "rtl/dmc_occ.v",
    "rtl/dmc_xfifo.v",
    "rtl/dmc_rf64x64.v",
    "rtl/dmc_rf128x64.v",
    "rtl/dmc_secded_enc.v",
    "rtl/dmc_secded_dec.v",
    "rtl/dmc_ingress.v",
    "rtl/dmc_admit.v",
    "rtl/dmc_config.v",
    "rtl/dmc_busy.v",
    "rtl/dmc_egress.v",
    "rtl/dmc_queue.v",
    "rtl/dmc_bank.v",
    "rtl/dmc_sched.v",
    "rtl/dmc_wdp.v",
    "rtl/dmc_rdp.v",
    "rtl/dmc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "nclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "mclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "nrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmc_tb",
    "files": [
      "tb/dmc_tb_pkg.sv",
      "tb/dmc_tb_ddr.sv",
      "tb/dmc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/ecc_vectors.hex",
      "tests/cases/busy_trace.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=reset_nclk",
      "+test=reset_mclk",
      "+test=chains",
      "+test=caps",
      "+test=ecc",
      "+test=order",
      "+test=refresh",
      "+test=busy",
      "+test=config",
      "+test=workload",
      "+test=age",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmc_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_mclk_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
