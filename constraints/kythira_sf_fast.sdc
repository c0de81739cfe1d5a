# MODE
# Sign-off names the mode. The flow runs with functional clocks and leaves
# the test ports free, so that shift paths also get hold repair.
set signoff [info exists ::env(SIGNOFF_MODE)]
set mode func
if {$signoff} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
    set mesh_period 10000.0
    set fabric_period 10000.0
    set mesh_setup 75.0
} else {
    set mesh_period 800.0
    set fabric_period 2500.0
    set mesh_setup 26.0
}
create_clock -name mclk -period $mesh_period [get_ports mclk]
create_clock -name fclk -period $fabric_period [get_ports fclk]
set_clock_uncertainty -setup $mesh_setup [get_clocks mclk]
set_clock_uncertainty -setup 75.0 [get_clocks fclk]
set_clock_uncertainty -hold 8.0 [get_clocks {mclk fclk}]

# TEST MODE
if {$signoff} {
    set test [expr {$mode eq "shift" ? 1 : 0}]
    # scan_en is high only while the chains shift.
    set_case_analysis $test [get_ports scan_en]
    # scan_mode opens the clock gates and bypasses the reset synchronizers.
    set_case_analysis $test [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only and take twice the derate. They stand
# inside the partitions, so this matches only in flat timing.
foreach macro [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}] {
    set_timing_derate -early 0.90 -cell_delay $macro
    set_timing_derate -late 1.10 -cell_delay $macro
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set mesh [at_mean_arrival mclk]
set fabric [at_mean_arrival fclk]

proc budget {direction outside min max ports args} {
    set_${direction}_delay {*}$outside -max $max {*}$args $ports
    set_${direction}_delay {*}$outside -min $min {*}$args $ports
}

set mesh_quarter [expr {0.25 * $mesh_period}]
set fabric_quarter [expr {0.25 * $fabric_period}]
if {$mode eq "shift"} {
    set west [list 0.0 $mesh_quarter]
    set east [list 0.0 $mesh_quarter]
    set north [list 0.0 $fabric_quarter]
} else {
    set west {350.0 350.0}
    set east {390.0 390.0}
    set north {1250.0 1250.0}
}
# The flow repairs both modes at once, so its minimum input delays are those
# of shift, where every port may change right after the edge.
if {!$signoff} {
    lset west 0 0.0
    lset east 0 0.0
    lset north 0 0.0
}

# Request and notice links, west
budget input $mesh {*}$west [get_ports {req_valid req_flit[*] evn_valid evn_flit[*]}]
budget output $mesh {*}$west [get_ports {req_credit evn_credit}]

# Response link, east
budget input $mesh {*}$east [get_ports rsp_credit]
budget output $mesh {*}$east [get_ports {rsp_valid rsp_flit[*]}]

# AHB-Lite, north
budget input $fabric {*}$north [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
budget output $fabric {*}$north [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Resets and scan, south
# Chains 0 to 102 shift on mclk (the partitions' 96 and seven of the top's);
# chain 103 holds the top's fclk flops.
set mesh_chain_in {}
set mesh_chain_out {}
for {set chain 0} {$chain < 103} {incr chain} {
    lappend mesh_chain_in "scan_in\[$chain\]"
    lappend mesh_chain_out "scan_out\[$chain\]"
}
budget input $mesh 0.0 $mesh_quarter [get_ports [concat mrst_n $mesh_chain_in]]
budget output $mesh 0.0 $mesh_quarter [get_ports $mesh_chain_out]
budget input $fabric 0.0 $fabric_quarter [get_ports {frst_n scan_in[103]}]
budget output $fabric 0.0 $fabric_quarter [get_ports {scan_out[103]}]
budget input $mesh 0.0 $mesh_quarter [get_ports {scan_en scan_mode}]
# In shift each domain takes scan_en from the tester against its own clock.
# With functional clocks the fclk flops are reached through the crossing bound.
if {$mode eq "shift"} {
    budget input $fabric 0.0 $fabric_quarter [get_ports {scan_en scan_mode}] -add_delay
}

# CROSSINGS
# mclk and fclk are asynchronous. Every crossing is a handshake whose request
# passes a two-flop synchronizer while its data is held, so the data path is
# bounded at one mesh period and no hold check applies across the domains.
set_max_delay $mesh_period -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks fclk]
set_max_delay $mesh_period -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks mclk]
# The mesh reset enters the fabric side only through that side's own
# synchronizer, so it is bounded like any other fclk input, by one fabric
# period, rather than by the handshake's mesh period.
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports mrst_n] -to [get_clocks fclk]

# TEST PORTS IN THE FLOW
if {!$signoff} {
    # These ports switch only around shift, whose 10 ns period sign-off times
    # in its own mode. The flow drops their setup checks, which would pass
    # reset and scan_en through the scan_mode bypass at the mesh period, and
    # keeps their hold checks for repair.
    set_false_path -setup -from [get_ports {scan_en scan_mode mrst_n frst_n}]
}
