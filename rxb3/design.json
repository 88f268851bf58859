{
  "top": "rxb",
  "files": [
    "build/rxb3/src/rtl/rxb_pkg.sv",
    "build/rxb3/src/rtl/rxb_sync.sv",
    "build/rxb3/src/rtl/rxb_clock_gate.sv",
    "build/rxb3/src/rtl/rxb_clock_mux.sv",
    "build/rxb3/src/rtl/rxb_clocking.sv",
    "build/rxb3/src/rtl/rxb_sram_sp256x128.sv",
    "build/rxb3/src/rtl/rxb_sram_rf128x64.sv",
    "build/rxb3/src/rtl/rxb_credit.sv",
    "build/rxb3/src/rtl/rxb_occupancy.sv",
    "build/rxb3/src/rtl/rxb_regs.sv",
    "build/rxb3/src/rtl/rxb_ingress.sv",
    "build/rxb3/src/rtl/rxb_alloc.sv",
    "build/rxb3/src/rtl/rxb_pool.sv",
    "build/rxb3/src/rtl/rxb_queue_mgr.sv",
    "build/rxb3/src/rtl/rxb_sched.sv",
    "build/rxb3/src/rtl/rxb_egress.sv",
    "build/rxb3/src/rtl/rxb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxb_tb",
    "files": [
      "build/rxb3/src/model/rxb_model.sv",
      "build/rxb3/src/tb/rxb_tb_pkg.sv",
      "build/rxb3/src/tb/rxb_tb_router.sv",
      "build/rxb3/src/tb/rxb_tb_host.sv",
      "build/rxb3/src/tb/rxb_tb_axi.sv",
      "build/rxb3/src/tb/rxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reassembly +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=resets",
      "+test=router_late_reset",
      "+test=power_on",
      "+test=registers",
      "+test=lockstep",
      "+test=loans",
      "+test=shifts_and_reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rxb3/src/model/rxb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rxb3/rxb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}