source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$level/config.tcl

# DESIGN
read_platform $corner $macros
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# OUTLINE AND PARTITIONS
source flow/$level/floorplan.tcl
set_layer_limits

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $min_row_width

# PINS
source flow/$level/pins.tcl

# POWER GRID
source flow/$level/pdn.tcl
pdngen

# SCAN
scan_swap_flops $scan_enable
global_connect

save_stage 2_floorplan
report_stage 2_floorplan
