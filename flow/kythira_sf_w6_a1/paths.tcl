source flow/lib/common.tcl
source flow/$level/config.tcl

# NEW PATHS
# Worst setup and hold slack into each endpoint that the patch changed, in
# one mode and corner a session, on sign-off's parasitics. Run on A0's
# layout it gives the same endpoints before the patch.
set mode $::env(FLOW_TIMING_MODE)
set timing_corner $::env(FLOW_TIMING_CORNER)
set ::clock_tree_built 1
read_platform $timing_corner $macros
read_db $results/6_final.odb
read_spef $results/6_final.rcx.spef
read_constraints
set_layer_limits

set endpoints {}
foreach index {0 1 2 3 4 5 6 7 8 9 10} {
  lappend endpoints "u_counters.g_counter\[$index\].u_gate.u_icg/ENA"
}
lappend endpoints {u_mesh_regs.snapshot[1]$_DFF_P_/D} {u_ahb.ahb_hrdata[24]$_SDFFE_PP0P_/D}
if {[info exists ::env(FLOW_FREEZE_FLOP)]} {
  lappend endpoints $::env(FLOW_FREEZE_FLOP)/D
}
set out [open $::env(FLOW_PATHS_REPORT) w]
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  if {[llength $pin] != 1} {
    error "paths: no pin $endpoint"
  }
  set setup [format %.1f [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]]
  set hold [format %.1f [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]]
  puts $out "$mode $timing_corner $endpoint setup $setup hold $hold"
}
close $out
