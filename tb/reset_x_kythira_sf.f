rtl/sf_pkg.sv
rtl/sf_sync.sv
rtl/sf_reset_sync.sv
rtl/sf_clock_gate.sv
rtl/sf_tag_ram.sv
rtl/sf_pred_ram.sv
rtl/sf_bank_lookup_queue.sv
rtl/sf_bank_notice_queue.sv
rtl/sf_bank_issue.sv
rtl/sf_bank_way.sv
rtl/sf_bank_write_buffer.sv
rtl/sf_bank_predictor.sv
rtl/sf_bank_victim.sv
rtl/sf_bank_update.sv
rtl/sf_bank_response.sv
rtl/sf_bank.sv
rtl/sf_top_ingress.sv
rtl/sf_top_steer.sv
rtl/sf_top_rsp_queue.sv
rtl/sf_top_half_merge.sv
rtl/sf_top_east_stage.sv
rtl/sf_top_credit.sv
rtl/sf_top_counters.sv
rtl/sf_top_mesh_regs.sv
rtl/sf_top_ahb.sv
rtl/kythira_sf.sv
models/fakeram_256x64.v
models/fakeram7_256x32.v
tb/sram_start.sv
tb/reset_x_tb.sv
