source flow/lib/common.tcl
source flow/$level/config.tcl

# MACRO PATHS
# The read data into the tag compare, hold into the macros' inputs and the
# macro clock gates' enables, in one mode and corner a session, on sign-off's
# parasitics. Run on a build without SF_LP it gives the same paths before
# the gates.
set mode $::env(FLOW_TIMING_MODE)
set timing_corner $::env(FLOW_TIMING_CORNER)
set ::clock_tree_built 1
read_platform $timing_corner $macros
read_db $results/6_final.odb
read_spef $results/6_final.rcx.spef
read_constraints
set_layer_limits

set tag_macros [get_cells -filter "ref_name == fakeram_256x64" *]
set all_macros [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $tag_macros] != 12 || [llength $all_macros] != 14} {
  error "paths: [llength $tag_macros] tag macros and [llength $all_macros] macros"
}
set read_pins [get_pins -of_objects $tag_macros -filter "direction == output"]
set input_pins [get_pins -of_objects $all_macros -filter "direction == input && name != clk"]
set clock_pins [get_pins -of_objects $all_macros -filter "name == clk"]
set gate_pins [get_pins -quiet -hierarchical *u_ram.u_clock_gate.u_icg/ENA]

proc worst {paths} {
  if {![llength $paths]} {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set out [open $::env(FLOW_PATHS_REPORT) w]
puts $out "$mode $timing_corner read_data_setup [worst [find_timing_paths -through $read_pins -path_delay max]]"
puts $out "$mode $timing_corner macro_input_hold [worst [find_timing_paths -to $input_pins -path_delay min]]"
puts $out "$mode $timing_corner macro_input_setup [worst [find_timing_paths -to $input_pins -path_delay max]]"
puts $out "$mode $timing_corner macro_gates [llength $gate_pins]"
if {[llength $gate_pins]} {
  puts $out "$mode $timing_corner gate_enable_setup [worst [find_timing_paths -to $gate_pins -path_delay max]]"
  puts $out "$mode $timing_corner gate_enable_hold [worst [find_timing_paths -to $gate_pins -path_delay min]]"
}

# CLOCK ARRIVAL
# Latest and earliest clock arrival at the macros' clock pins, against the
# flops' spread from the skew report.
set arrivals {}
foreach pin $clock_pins {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts $out "$mode $timing_corner macro_clock_arrival_ps [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]]"
close $out

# The worst read path, stage by stage, for the run record.
report_checks -through $read_pins -path_delay max -format full_clock_expanded -digits 1 \
  > [file rootname $::env(FLOW_PATHS_REPORT)].read.rpt
