source flow/sf_bank/cts.tcl
