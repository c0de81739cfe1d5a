source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$level/config.tcl

read_platform $corner $macros
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints

# OUTLINE AND MACROS
source flow/$level/floorplan.tcl
set_layer_limits

# TAPS
# The kit wants every cell within 30 um of a tap along its wells. A row piece
# beside a macro keeps its endcap taps at both ends.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/$level/pdn.tcl
pdngen

# PINS
# Placed after the grid, so that they keep off the straps on their layer.
source flow/$level/pins.tcl

# SCAN
if {$scan_chains > 0} {
  scan_swap_flops $scan_enable
  global_connect
}

save_stage 2_floorplan
report_stage 2_floorplan
