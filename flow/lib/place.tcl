source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$level/config.tcl

load_stage 2_floorplan
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
if {[llength [info procs after_global_placement]]} {
  after_global_placement
}

# SCAN STITCHING
# A level whose chains must follow its clock domains defines its own
# stitch_scan in its place.tcl.
if {[llength [info procs stitch_scan]]} {
  stitch_scan
  global_connect
} elseif {$scan_chains > 0} {
  scan_stitch_chains 0 $scan_chains scan_in scan_out
  global_connect
}

# PORT BUFFERS AND DESIGN RULES
buffer_ports
if {[llength [info procs after_port_buffers]]} { after_port_buffers }
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# Clocks are still ideal here, so hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage 3_place
report_stage 3_place
