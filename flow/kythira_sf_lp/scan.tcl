source flow/kythira_sf_fast/scan.tcl
