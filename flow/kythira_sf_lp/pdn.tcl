source flow/kythira_sf_fast/pdn.tcl
