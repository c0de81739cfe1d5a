source flow/kythira_sf_fast/targets.tcl
