source flow/sf_bank_fast/place.tcl
