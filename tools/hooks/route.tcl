# ROUTED REPAIR
# laypnr mends setup and hold on extracted parasitics, routes the changed nets
# again and takes back a round that made things worse.
# A level may ask for setup margin as well (routed_setup_margin, ps).
proc after_detailed_route {} {
  set setup_margin 0
  if {[info exists ::routed_setup_margin]} {
    set setup_margin $::routed_setup_margin
  }
  repair_routed_timing -hold_margin $::routed_hold_margin -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $::min_signal_layer -top_routing_layer $::max_signal_layer \
                   -output_drc $::results/reports/5_2_route.drc.rpt]
}
