source flow/sf_bank_fast/floorplan.tcl
