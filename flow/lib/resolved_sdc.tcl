source flow/lib/common.tcl
source flow/$level/config.tcl

# The constraints of one mode, as sign-off reads them, written back with
# every budget evaluated on this layout.
set mode $::env(FLOW_SDC_MODE)
set stage $::env(FLOW_TIMING_STAGE)
set output $::env(FLOW_RESOLVED_SDC)
set clocks $::env(FLOW_CLOCKS)

# LAYOUT AND PARASITICS
# The constraints are read after the parasitics, so that each port budget
# refers to the register nearest the clock's routed mean arrival.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_platform $corner $macros
read_db $results/$stage.odb
read_spef $results/$stage.spef
read_constraints

# RESOLVED CONSTRAINTS
file mkdir [file dirname $output]
file delete -force $output
write_sdc -digits 4 $output.partial
file rename -force $output.partial $output

if {[catch {exec tclsh scripts/check_resolved_sdc.tcl $output {*}$clocks} message]} {
  puts $message
  exit 1
}
puts $message
