rtl/issoire_pkg.sv
rtl/sync_2ff.sv
rtl/rst_sync.sv
rtl/clk_mux.sv
rtl/clk_gate.sv
rtl/secded_enc.sv
rtl/secded_dec.sv
rtl/dpbuf_256x80.sv
rtl/tag_ram_64x64.sv
rtl/cdc_fifo.sv
rtl/pointer_sync.sv
rtl/probe_collector.sv
rtl/ordering_unit.sv
rtl/request_gen.sv
rtl/link_ingress.sv
rtl/link_egress.sv
rtl/link_credit.sv
rtl/fab_credit.sv
rtl/credit_mgr.sv
rtl/ahb_regs.sv
rtl/issoire_iocb.sv
