source flow/kythira_sf_fast/place.tcl
