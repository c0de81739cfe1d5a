source flow/lib/common.tcl
source flow/$level/config.tcl

# The frozen routed database, read with the updated kit: its Liberty lacks the
# banned cells and its RC figures carry the higher wire capacitance.
set ::clock_tree_built 1
read_platform $cts_corners $macros
read_db $::env(FLOW_FROZEN_DB)
read_constraints
set_layer_limits
file mkdir $results/reports

# A router may bring a repair of its own for the routed layout, which
# defines after_detailed_route.
if {[info exists ::env(FLOW_ROUTE_HOOK)] && $::env(FLOW_ROUTE_HOOK) ne ""} {
  source $::env(FLOW_ROUTE_HOOK)
}
# It may also route small edits of the routed layout (open_edits, route_edits).
if {[info exists ::env(FLOW_EDIT_HOOK)] && $::env(FLOW_EDIT_HOOK) ne ""} {
  source $::env(FLOW_EDIT_HOOK)
}

# BANNED CELLS
# Each banned SLVT cell becomes its LVT twin, which has the same footprint and
# pins, so no wire moves. LVT is unrestricted.
# The shared reader appends the list to dont_use, so it is given an empty
# one here and the level's own list is put back.
set level_dont_use $dont_use
set dont_use {}
source flow/lib/banned.tcl
set banned $dont_use
set dont_use $level_dont_use
if {![llength $banned]} {
  error "eco: no banned cells listed in $::env(FLOW_BANNED_CELLS)"
}
set_dont_use [concat $dont_use $banned]

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} continue
  if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    error "eco: banned cell $master has no LVT twin by name"
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "eco: no master $twin for [$inst getName]"
  }
  $inst swapMaster $twin_master
  incr swapped
}
puts "eco: $swapped banned instances swapped to their LVT twins"

# REPAIR ON THE NEW RC
if {[info exists eco_setup_margin]} {
  set ::routed_setup_margin $eco_setup_margin
}
# Fillers come out so that repair can place buffers, and go back at the end.
remove_fillers

# LEVEL STEP
# A level's own edit of the layout comes before the repair, so that the repair
# times it on the new RC and checks its wires.
if {[file exists flow/$level/eco_step.tcl]} {
  source flow/$level/eco_step.tcl
}
if {[llength [info procs after_detailed_route]]} {
  after_detailed_route
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
finish_stage 7_eco
