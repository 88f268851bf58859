{
  "top": "rxb",
  "files": [
    "build/eco/src/rtl/rxb_pkg.sv",
    "build/eco/src/rtl/rxb_sync.sv",
    "build/eco/src/rtl/rxb_clock_gate.sv",
    "build/eco/src/rtl/rxb_clock_mux.sv",
    "build/eco/src/rtl/rxb_clocking.sv",
    "build/eco/src/rtl/rxb_sram_sp256x128.sv",
    "build/eco/src/rtl/rxb_sram_rf128x64.sv",
    "build/eco/src/rtl/rxb_credit.sv",
    "build/eco/src/rtl/rxb_occupancy.sv",
    "build/eco/src/rtl/rxb_regs.sv",
    "build/eco/src/rtl/rxb_ingress.sv",
    "build/eco/src/rtl/rxb_alloc.sv",
    "build/eco/src/rtl/rxb_pool.sv",
    "build/eco/src/rtl/rxb_queue_mgr.sv",
    "build/eco/src/rtl/rxb_sched.sv",
    "build/eco/src/rtl/rxb_egress.sv",
    "build/eco/src/rtl/rxb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco/src/model/rxb_model.sv",
      "build/eco/src/tb/rxb_tb_pkg.sv",
      "build/eco/src/tb/rxb_tb_router.sv",
      "build/eco/src/tb/rxb_tb_host.sv",
      "build/eco/src/tb/rxb_tb_axi.sv",
      "build/eco/src/tb/rxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
      "+test=loans"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rxb_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rxb_func.sdc"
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