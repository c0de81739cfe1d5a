source flow/lib/common.tcl
source flow/$level/config.tcl

set ::clock_tree_built 1
load_stage 4_cts $cts_corners
source flow/$level/cts.tcl
estimate_parasitics -placement

# LATENCY AND SKEW
# With the partitions' own insertion delay added at their mclk pins, the
# top's flops and the partitions' flops are compared on one scale.
set report $results/reports/4_cts.clock.rpt
file delete -force $report
foreach scene {ss ff} {
    report_clock_latency -corner $scene -digits 1 >> $report
    report_clock_latency -corner $scene -include_internal_latency -digits 1 >> $report
    report_clock_skew -corner $scene -include_internal_latency -digits 1 >> $report
    report_clock_skew -hold -corner $scene -include_internal_latency -digits 1 >> $report
}
