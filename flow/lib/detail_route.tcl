source flow/lib/common.tcl
source flow/$level/config.tcl

set ::clock_tree_built 1
load_stage 5_1_grt $cts_corners

# A router may bring a repair of its own for the routed layout, which
# defines after_detailed_route.
if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_ROUTE_HOOK)
}

# DETAILED ROUTE
# Signal wires keep to the partition's layers. The router may still reach pins
# on M1, but it lays no M1 wire of its own, which broke V0.M1.AUX.3 over the
# cells' vias.
set reports $results/reports
file mkdir $reports
detailed_route -output_drc $reports/5_2_route.drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -droute_end_iter 64 -verbose 1
if {[llength [info procs after_detailed_route]]} {
  after_detailed_route
}

save_stage 5_2_route
