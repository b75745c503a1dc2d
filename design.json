{
 "top": "rct_top",
 "files": [
  "rtl/rct_pkg.sv",
  "rtl/rct_sram_128x64.sv",
  "rtl/rct_sram_64x64.sv",
  "rtl/rct_icg.sv",
  "rtl/rct_sync.sv",
  "rtl/rct_reset_sync.sv",
  "rtl/rct_fadd.sv",
  "rtl/rct_round.sv",
  "rtl/rct_station.sv",
  "rtl/rct_accum.sv",
  "rtl/rct_bank.sv",
  "rtl/rct_ebuf.sv",
  "rtl/rct_ctx.sv",
  "rtl/rct_launch.sv",
  "rtl/rct_drain.sv",
  "rtl/rct_ingress.sv",
  "rtl/rct_clk_mux.sv",
  "rtl/rct_clkrst.sv",
  "rtl/rct_csr.sv",
  "rtl/rct_egress.sv",
  "rtl/rct_return_pipe.sv",
  "rtl/rct_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "clk_link",
   "period_ns": 1.28,
   "target_ns": 1.28
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "rct_tb",
  "files": [
   "tb/rct_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=interleave",
   "+test=drops",
   "+test=drain_gap",
   "+test=backpressure",
   "+test=registers",
   "+test=abort",
   "+test=special",
   "+test=reset_core",
   "+test=reset_link +then=reset_order",
   "+test=reset_xfer +init_core=16 +init_link=8 +verilator+rand+reset+2 +verilator+seed+3",
   "+test=reset_both +init_core=16 +init_link=8 +verilator+rand+reset+2 +verilator+seed+7"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rct_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "rct_bank",
  "rct_ingress"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/rct_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_beats_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "more_resets": [
  {
   "port": "rst_link_n",
   "active": "low",
   "sync": false
  }
 ]
}