source flow/sf_bank/floorplan.tcl
