{
  "top": "rmc_top",
  "files": [
    "rtl/rmc_pkg.sv",
    "rtl/rmc_bank_pkg.sv",
    "rtl/rmc_clock_gate.sv",
    "rtl/rmc_sram_data.sv",
    "rtl/rmc_sram_tag.sv",
    "rtl/rmc_bank_queue.sv",
    "rtl/rmc_bank_inq.sv",
    "rtl/rmc_bank_scrub.sv",
    "rtl/rmc_mshr.sv",
    "rtl/rmc_bank_lookup.sv",
    "rtl/rmc_bank.sv",
    "rtl/rmc_sync.sv",
    "rtl/rmc_reset_sync.sv",
    "rtl/rmc_round_robin.sv",
    "rtl/rmc_spine_hold.sv",
    "rtl/rmc_sm_port.sv",
    "rtl/rmc_bank_route.sv",
    "rtl/rmc_bypass.sv",
    "rtl/rmc_epoch.sv",
    "rtl/rmc_link_tx.sv",
    "rtl/rmc_link_rx.sv",
    "rtl/rmc_rsp_merge.sv",
    "rtl/rmc_regs.sv",
    "rtl/rmc_top.sv"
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
    "top": "rmc_tb",
    "files": [
      "tb/rmc_tb_pkg.sv",
      "tb/rmc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=storm",
      "+test=reset_core +seed=4",
      "+test=reset_reg +seed=5",
      "+test=registers",
      "+test=credits",
      "+test=directed_order",
      "+test=directed_acquire",
      "+test=peer_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rmc_tb_model.svh",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "rmc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rmc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
