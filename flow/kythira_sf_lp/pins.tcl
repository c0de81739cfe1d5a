source flow/kythira_sf_fast/pins.tcl
