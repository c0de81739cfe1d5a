source flow/kythira_sf_fast/cts.tcl
