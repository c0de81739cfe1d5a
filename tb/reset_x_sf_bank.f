rtl/sf_pkg.sv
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
models/fakeram_256x64.v
models/fakeram7_256x32.v
tb/sram_start.sv
tb/reset_x_bank_tb.sv
