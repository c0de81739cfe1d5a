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
write_timing_model -library_name ${top}_$view_name $results/${top}_$view_name.lib
report_clock_latency > $results/reports/views_$view_name.latency.rpt

# ABSTRACT
# The corner does not change the outline, so the slow session writes it. The
# abstract also blocks the threshold-voltage implants over the whole die, which
# the top has no use for, so its obstructions are cut back to the metals.
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$top.full.lef
  set source [open $results/$top.full.lef]
  set abstract [open $results/$top.lef w]
  set in_obs 0
  set skip 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {![regexp {^M[1-6]$} $layer]}]
    }
    if {!$skip} {
      puts $abstract $line
    }
  }
  close $source
  close $abstract
}
