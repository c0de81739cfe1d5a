source flow/sf_bank/pdn.tcl
