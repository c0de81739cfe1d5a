source flow/lib/common.tcl
source flow/$level/config.tcl

set ::clock_tree_built 1
load_stage 5_2_route $cts_corners

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog $results/6_final.v
file copy -force $results/6_final.def $results/final.def

# PARASITICS
# Timing is reported by timing.tcl, one corner a session, as sign-off reads it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
file mkdir $results/reports
set summary [open $results/reports/6_final.summary.rpt w]
puts $summary [report_design_area_summary]
close $summary
