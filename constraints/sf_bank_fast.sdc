# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# MESH CLOCK
set period 800.0
create_clock -name mclk -period $period [get_ports mclk]
set_clock_uncertainty -setup 26 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST INPUTS
# Sign-off holds these at their functional values. The flow leaves them free
# so that the placer and repair also see the shift paths and the scan_en tree.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# PORT BUDGETS
# Requests, notices, credits, register-block controls and the synchronized
# reset leave flops at the top (I1 on the spine, the merge queues, the
# register block and the reset synchronizer). The outside
# share covers that flop, up to 180 um of buffered spine wire and the fan-out
# to four partitions, so 40% of the period stays outside.
set outside [at_mean_arrival mclk]
set bus_inputs [get_ports {mrst_n lk_* ev_valid ev_line* ev_module* rs_credit mt_valid mt_set* mt_way* mt_hi inj_arm inj_mask*}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $bus_inputs
# The early arrival is taken as 0 rather than the top's 5% of the period. The
# layout flow repairs hold against this file alone, and the shift mode times
# the same inputs from 0.
set_input_delay {*}$outside -min 0 $bus_inputs

# Every bank output is a flop at the partition pin. Outside, the wire runs to
# the M0 queues or the counters and still needs the queue write logic and its
# setup, so 55% of the period is left to the top.
set bus_outputs [get_ports {ev_issued rs_valid rs_txn* rs_result* rs_state* rs_presence* rs_binv_* \
  mt_done mt_data* mt_failed inj_taken evt* ready}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# Scan ports pass straight from the top's south edge, as the top's own scan
# ports do, with 25% of the period outside.
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max [expr {0.25 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
