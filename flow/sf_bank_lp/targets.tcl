source flow/sf_bank_fast/targets.tcl
