source flow/lib/common.tcl
source flow/$level/config.tcl

set ::clock_tree_built 1
load_stage 5_2_route $cts_corners

# Timing is reported by timing.tcl, one corner a session, as sign-off reads it.
finish_stage 6_final
