source flow/kythira_sf/scan.tcl
