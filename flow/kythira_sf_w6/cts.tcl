source flow/kythira_sf/cts.tcl
