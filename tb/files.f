+incdir+tb
rtl/hws_cfg_regs.v
rtl/hws_cfg_ring.v
rtl/hws_clock_gate.v
rtl/hws_dep.v
rtl/hws_disp.v
rtl/hws_doorbell.v
rtl/hws_edge_reset.v
rtl/hws_fetch.v
rtl/hws_grid.v
rtl/hws_kdesc.v
rtl/hws_mbist.v
rtl/hws_mbist_engine.v
rtl/hws_occ.v
rtl/hws_parser.v
rtl/hws_pktbuf.v
rtl/hws_qctx.v
rtl/hws_qsched.v
rtl/hws_reset_sync.v
rtl/hws_retire.v
rtl/hws_sram_rf128x64.v
rtl/hws_sram_rf64x64.v
rtl/hws_sram_sp256x64.v
rtl/hws_sram_sp64x256.v
rtl/hws_sync.v
rtl/jinju_hws.v
rtl/sram_models/fakeram7_64x256.v
rtl/sram_models/fakeram_256x64.v
rtl/sram_models/fakeregfile_128x64.v
rtl/sram_models/fakeregfile_64x64.v
tb/cells/ICGx1_ASAP7_75t_L.v
model/hws_model.sv
tb/jinju_hws_tb.sv
