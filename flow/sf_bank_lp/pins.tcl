source flow/sf_bank_fast/pins.tcl
