source flow/kythira_sf/floorplan.tcl
