source flow/kythira_sf_fast/floorplan.tcl
