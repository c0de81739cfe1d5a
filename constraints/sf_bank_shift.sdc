# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# SHIFT CLOCK
set period 10000
create_clock -name mclk -period $period [get_ports mclk]
set_clock_uncertainty -setup 75 [get_clocks mclk]
set_clock_uncertainty -hold 8 [get_clocks mclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST INPUTS
# Shift holds scan_en and opens the clock gates.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# PORT BUDGETS
# Every port is timed against the shift clock with 25% of the period outside.
set outside [at_mean_arrival mclk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.25 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.25 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
