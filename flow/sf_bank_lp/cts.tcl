source flow/sf_bank_fast/cts.tcl
