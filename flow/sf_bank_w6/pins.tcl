source flow/sf_bank/pins.tcl
