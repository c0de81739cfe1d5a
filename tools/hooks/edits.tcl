# EDITS OF A ROUTED LAYOUT
# laypnr follows small edits of a routed layout: it places the changed cells
# and routes the changed nets, in detail as well.
proc open_edits {} {
  follow_edits
}

proc route_edits {} {
  puts "route_edits: [follow_edits -detailed]"
}
