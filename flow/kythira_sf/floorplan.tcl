set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PARTITIONS
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> number]} {
        error "partition [$inst getName] has no bank number in its name"
    }
    dict set banks $number $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# Both rows must face the spine, whichever edge the partition has its pins on.
set pin_y [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / [$master getHeight]}
}]
set mean_pin_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
if {$mean_pin_y > 0.9} {
    set south_orient R0
    set north_orient MX
} elseif {$mean_pin_y < 0.1} {
    set south_orient MX
    set north_orient R0
} else {
    error "$partition_master has pins away from its north and south edges"
}

# OUTLINE
set row_height 0.27
set site_width 0.054
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Columns stand on the placement grid, so the partitions' pins fall on the
# top's tracks. Snapping down keeps each channel within its limit.
set column_step [snap_down [expr {$bank_width + $channel_limit}] $placement_grid]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {[snap_up $core_margin $placement_grid] + $column * $column_step}]
}
set bank_rows [snap_up $bank_height $row_height]
set south_y $core_margin
set spine_y [expr {$south_y + $bank_rows}]
set north_y [expr {$spine_y + $spine_height}]

set core_width [snap_up [expr {[lindex $column_x 3] + $bank_width - $core_margin}] $site_width]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$north_y + $bank_rows}]
set die_width [expr {$core_right + $core_margin}]
set die_height [expr {$core_top + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# PARTITION PLACEMENT
dict for {number inst} $banks {
    set column [expr {$number % 4}]
    if {$number < 4} {
        set y $south_y
        set orient $south_orient
    } else {
        set y $north_y
        set orient $north_orient
    }
    place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
        -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

# PIN ESCAPE
# The partitions' pins stand one M5 track apart, and a via onto M6 at each
# of them leaves no room for its neighbours. M6 is therefore kept off a strip
# of the spine in front of every pin edge, so that each pin leaves on M5 and
# the vias up to M6 spread out beyond it.
set escape_layer [[ord::get_db_tech] findLayer M6]
dict for {number inst} $banks {
    set box [$inst getBBox]
    set depth [expr {round($pin_escape_depth * $dbu)}]
    if {$number < 4} {
        set y0 [$box yMax]
        set y1 [expr {$y0 + $depth}]
    } else {
        set y1 [$box yMin]
        set y0 [expr {$y1 - $depth}]
    }
    odb::dbObstruction_create $block $escape_layer [$box xMin] $y0 [$box xMax] $y1
}

# ROWS
# Only the spine keeps rows. Those left in the channels are too short for a tap.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $min_row_width

set channels [lmap left [lrange $column_x 0 2] right [lrange $column_x 1 3] {
    expr {$right - $left - $bank_width}
}]
puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $bank_width $bank_height]
puts [format "floorplan: columns at %s, channels %s, spine %.3f to %.3f" \
    [lmap x $column_x {format %.3f $x}] [lmap gap $channels {format %.3f $gap}] $spine_y $north_y]
