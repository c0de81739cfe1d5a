source flow/sf_bank/targets.tcl
