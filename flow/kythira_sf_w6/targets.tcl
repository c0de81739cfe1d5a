source flow/kythira_sf/targets.tcl
