source flow/lib/common.tcl
source flow/$level/config.tcl

set ::clock_tree_built 1
load_stage 4_cts $cts_corners

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $results/reports
file mkdir $reports
global_route -congestion_iterations 100 -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.incremental.congestion.rpt
check_placement -verbose

save_stage 5_1_grt
report_stage 5_1_grt -global_routing
