rtl/rru_pkg.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_128x64.sv
rtl/rru_sync2.sv
rtl/rru_reset_sync.sv
rtl/rru_clock_gate.sv
rtl/rru_sram_256x64.sv
rtl/rru_sram_256x128.sv
rtl/rru_rf_128x64.sv
rtl/rru_ingress.sv
rtl/rru_admit.sv
rtl/rru_merge.sv
rtl/rru_recirc_queue.sv
rtl/rru_root_stage.sv
rtl/rru_trie_level.sv
rtl/rru_target_stage.sv
rtl/rru_pass_end.sv
rtl/rru_recirc_return.sv
rtl/rru_pipe.sv
rtl/rru_reorder.sv
rtl/rru_encap.sv
rtl/rru_exc_out.sv
rtl/rru_cfg_sync.sv
rtl/rru_cfg.sv
rtl/rru_apb.sv
rtl/gelada_rru.sv
tb/gelada_rru_tb_pkg.sv
tb/gelada_rru_tb_watch.sv
tb/gelada_rru_tb_apb.sv
tb/gelada_rru_tb.sv
