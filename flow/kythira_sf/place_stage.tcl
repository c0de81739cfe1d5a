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
# Repair takes a port's buffer out again where that gains slack (ahb_hsel and
# ahb_htrans[1] met logic straight from the pin), so each port's net and its
# one buffer are held. Clock ports are left to the tree.
set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[lsearch -exact [lmap iterm $iterms {[$iterm getMTerm] getSigType}] CLOCK] >= 0} continue
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    error "port [$bterm getName] meets [llength $iterms] pins without a buffer of its own"
  }
  $net setDoNotTouch 1
  $inst setDoNotTouch 1
  incr held
}
puts "place: $held port nets and their buffers held"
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
