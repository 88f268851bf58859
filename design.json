{
  "top": "rxb",
  "files": [
    "rtl/rxb_pkg.sv",
    "rtl/rxb_sync.sv",
    "rtl/rxb_clock_gate.sv",
    "rtl/rxb_clock_mux.sv",
    "rtl/rxb_clocking.sv",
    "rtl/rxb_sram_sp256x128.sv",
    "rtl/rxb_sram_rf128x64.sv",
    "rtl/rxb_credit.sv",
    "rtl/rxb_occupancy.sv",
    "rtl/rxb_regs.sv",
    "rtl/rxb_ingress.sv",
    "rtl/rxb_alloc.sv",
    "rtl/rxb_pool.sv",
    "rtl/rxb_queue_mgr.sv",
    "rtl/rxb_sched.sv",
    "rtl/rxb_egress.sv",
    "rtl/rxb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rxb_tb",
    "files": [
      "model/rxb_model.sv",
      "tb/rxb_tb_pkg.sv",
      "tb/rxb_tb_router.sv",
      "tb/rxb_tb_host.sv",
      "tb/rxb_tb_axi.sv",
      "tb/rxb_tb.sv"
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
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxb_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rxb_func.sdc"]},
  "goal": {"figure": "bench_out_flits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
