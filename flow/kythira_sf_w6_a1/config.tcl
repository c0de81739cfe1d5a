source flow/kythira_sf_w6/config.tcl
