source flow/lib/common.tcl
source flow/$level/config.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set view_corner $::env(FLOW_VIEW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
set ::clock_tree_built 1
load_stage $stage $view_corner

# PARASITICS
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}

# TIMING VIEW
set view_names {SS slow TT typical FF fast}
set view_name [dict get $view_names $view_corner]
set library ${top}_$view_name
set latency_report $results/reports/views_$view_name.latency.rpt
# A view of one sign-off mode is named by FLOW_VIEW_NAME and written beside
# the flow's own views, whose abstract it leaves alone.
set mode_view [info exists ::env(FLOW_VIEW_NAME)]
if {$mode_view} {
  set library $::env(FLOW_VIEW_NAME)
  set latency_report $results/reports/$library.latency.rpt
}
write_timing_model -library_name $library $results/$library.lib
report_clock_latency > $latency_report

# ABSTRACT
# The corner does not change the outline, so the slow session writes it. A
# partition opens its pin edge to the level above; every level keeps only
# its metals.
if {$view_corner eq "SS" && !$mode_view} {
  source flow/lib/abstract.tcl
  write_abstract_lef -bloat_occupied_layers $results/$top.occupied.lef
  set metals [lmap layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
  }]
  if {[info exists pin_access_depth]} {
    # Unbloated, so that neighbouring wires stay apart and each joins its own pin.
    write_abstract_lef -bloat_factor 0 $results/$top.shapes.lef
    compose_abstract $results/$top.occupied.lef $results/$top.shapes.lef $results/$top.lef \
      $die_height [list $pin_layer] $pin_access_depth $metals
  } else {
    compose_abstract $results/$top.occupied.lef "" $results/$top.lef 0 {} 0 $metals
  }
}
