source flow/kythira_sf/pins.tcl
