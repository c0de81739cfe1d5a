source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$level/config.tcl
source flow/$level/scan.tcl

# DESIGN
read_platform $corner $macros
read_db $results/2_floorplan.odb
read_constraints
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_layer_limits

# GLOBAL PLACEMENT
source flow/$level/place.tcl
global_placement -timing_driven -routability_driven -density $place_density

# SCAN STITCHING
scan_stitch_domain mclk $mesh_chains
scan_stitch_domain fclk $fabric_chains
puts "scan: [remove_unloaded_drivers] tie-off cells removed"
global_connect

# PORT BUFFERS AND DESIGN RULES
buffer_ports
# Setup repair would otherwise take some port buffers out again (ahb_hsel
# lost its own and met logic straight from the pin).
set_dont_touch [get_cells -filter "ref_name =~ BUF*" {input* output*}]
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
