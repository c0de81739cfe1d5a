source flow/sf_bank_fast/pdn.tcl
