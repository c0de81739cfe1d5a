source flow/sf_bank/place.tcl
