{
 "top": "issoire_iocb",
 "files": [
  "rtl/issoire_pkg.sv",
  "rtl/sync_2ff.sv",
  "rtl/rst_sync.sv",
  "rtl/clk_mux.sv",
  "rtl/clk_gate.sv",
  "rtl/secded_enc.sv",
  "rtl/secded_dec.sv",
  "rtl/dpbuf_256x80.sv",
  "rtl/tag_ram_64x64.sv",
  "rtl/cdc_fifo.sv",
  "rtl/pointer_sync.sv",
  "rtl/probe_collector.sv",
  "rtl/ordering_unit.sv",
  "rtl/request_gen.sv",
  "rtl/link_ingress.sv",
  "rtl/link_egress.sv",
  "rtl/link_credit.sv",
  "rtl/fab_credit.sv",
  "rtl/credit_mgr.sv",
  "rtl/ahb_regs.sv",
  "rtl/issoire_iocb.sv"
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
   "tb/iocb_tb_pkg.sv",
   "tb/iocb_link_agent.sv",
   "tb/iocb_fabric_agent.sv",
   "tb/iocb_ahb_master.sv",
   "tb/issoire_iocb_tb.sv"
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
 "model": "tb/iocb_tb_pkg.sv",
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