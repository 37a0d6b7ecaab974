{
 "top": "issoire_iocb",
 "files": [
  "build/eco/src/rtl/issoire_pkg.sv",
  "build/eco/src/rtl/sync_2ff.sv",
  "build/eco/src/rtl/rst_sync.sv",
  "build/eco/src/rtl/clk_mux.sv",
  "build/eco/src/rtl/clk_gate.sv",
  "build/eco/src/rtl/secded_enc.sv",
  "build/eco/src/rtl/secded_dec.sv",
  "build/eco/src/rtl/dpbuf_256x80.sv",
  "build/eco/src/rtl/tag_ram_64x64.sv",
  "build/eco/src/rtl/cdc_fifo.sv",
  "build/eco/src/rtl/pointer_sync.sv",
  "build/eco/src/rtl/probe_collector.sv",
  "build/eco/src/rtl/ordering_unit.sv",
  "build/eco/src/rtl/request_gen.sv",
  "build/eco/src/rtl/link_ingress.sv",
  "build/eco/src/rtl/link_egress.sv",
  "build/eco/src/rtl/link_credit.sv",
  "build/eco/src/rtl/fab_credit.sv",
  "build/eco/src/rtl/credit_mgr.sv",
  "build/eco/src/rtl/ahb_regs.sv",
  "build/eco/src/rtl/issoire_iocb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "fclk",
   "period_ns": 7.042,
   "target_ns": 7.042
  },
  {
   "port": "lclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "fclk_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lclk_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "issoire_iocb_tb",
  "files": [
   "build/eco/src/tb/iocb_tb_pkg.sv",
   "build/eco/src/tb/iocb_link_agent.sv",
   "build/eco/src/tb/iocb_fabric_agent.sv",
   "build/eco/src/tb/iocb_ahb_master.sv",
   "build/eco/src/tb/issoire_iocb_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ordering",
   "+test=probe_merge",
   "+test=credits",
   "+test=ecc",
   "+test=nonposted",
   "+test=link_reset",
   "+test=link_reset_loop",
   "+test=hub_reset",
   "+test=registers",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco/src/tb/iocb_tb_pkg.sv",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/issoire_iocb_flow.sdc"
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
