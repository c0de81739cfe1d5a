# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Three columns of two tag macros along the south edge, away from the spine.
# Pins sit on the left edge in R0. The west column faces east (MY) and the
# east column west (R0), and the middle column turns its lower macro west and
# its upper one east, so that each of the two logic channels sees three pin
# edges. Macro origins stay on the M4 pitch (0.048 um) so that every pin
# lands on a track.
proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc on_pitch {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

lassign [master_size $tag_master] tag_width tag_height
lassign [master_size $predictor_master] predictor_width predictor_height
set channel_width [expr {($die_width - 3 * $tag_width) / 2.0}]

set column_x [list 0.0 \
  [on_pitch [expr {$tag_width + $channel_width}] 0.048] \
  [expr {$die_width - $tag_width}]]
set column_orient {{MY MY} {R0 MY} {R0 R0}}

set tags [macro_instances $tag_master]
if {[llength $tags] != 6} {
  error "expected 6 $tag_master instances, found [llength $tags]"
}
for {set index 0} {$index < 6} {incr index} {
  set name [lindex $tags $index]
  set column [expr {$index / 2}]
  set row [expr {$index % 2}]
  place_macro -macro_name $name -exact \
    -location [list [lindex $column_x $column] [on_pitch [expr {$row * ($tag_height + $tag_gap)}] 0.048]] \
    -orientation [lindex $column_orient $column $row]
}

# The predictor macros stand at the spine end of the two channels, centred in
# them, with their pins turned towards the middle of the partition.
set predictors [macro_instances $predictor_master]
if {[llength $predictors] != 2} {
  error "expected 2 $predictor_master instances, found [llength $predictors]"
}
set predictor_y [on_pitch [expr {$die_height - $predictor_top_margin - $predictor_height}] 0.048]
set channel_centre [list [expr {$tag_width + $channel_width / 2.0}] \
  [expr {2 * $tag_width + 1.5 * $channel_width}]]
foreach name $predictors centre $channel_centre orient {MY R0} {
  place_macro -macro_name $name -exact -orientation $orient \
    -location [list [on_pitch [expr {$centre - $predictor_width / 2.0}] 0.048] $predictor_y]
}
