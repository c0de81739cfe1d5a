# EDITS OF A ROUTED LAYOUT
# laypnr follows small edits of a routed layout: it places the changed cells
# and routes the changed nets, in detail as well.
proc open_edits {} {
  follow_edits
}

# The detailed route writes the router's report, which the route check reads
# when no repair routes again after it.
proc route_edits {} {
  puts "route_edits: [follow_edits -detailed -route_args [list -output_drc $::results/reports/5_2_route.drc.rpt]]"
}
