source flow/lib/common.tcl
source flow/$level/config.tcl

load_stage 3_place $cts_corners
source flow/$level/cts.tcl

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew
if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}

# Port budgets count from the mean arrival at the registers once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 4_cts
report_stage 4_cts
report_clock_skew > $results/reports/4_cts.skew.rpt
