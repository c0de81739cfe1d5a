source flow/lib/common.tcl
source flow/$level/config.tcl

# One mode and one corner a session, on extracted parasitics.
set mode $::env(FLOW_TIMING_MODE)
set timing_corner $::env(FLOW_TIMING_CORNER)
set stage 6_final
if {[info exists ::env(FLOW_TIMING_STAGE)]} {
  set stage $::env(FLOW_TIMING_STAGE)
}
# The parasitics come before the constraints, whose port budgets count from
# the mean clock arrival at the registers, as sign-off reads them.
set ::clock_tree_built 1
read_platform $timing_corner $macros
read_db $results/$stage.odb
read_spef $results/$stage.rcx.spef
read_constraints
set_layer_limits

set name $stage.$mode.[string tolower $timing_corner]
set dir $results/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $dir/$name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.electrical.rpt
report_clock_skew > $dir/$name.skew.rpt
set summary [open $dir/$name.summary.rpt w]
puts $summary "setup_wns_ps [sta::worst_slack -max]"
puts $summary "setup_tns_ps [sta::total_negative_slack -max]"
puts $summary "hold_wns_ps [sta::worst_slack -min]"
puts $summary "hold_tns_ps [sta::total_negative_slack -min]"
close $summary
