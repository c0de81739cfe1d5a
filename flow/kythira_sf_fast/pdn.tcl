source flow/kythira_sf/pdn.tcl

# RESET REPEATERS
# mrst_n and frst_n enter on M7 at the south edge and run a partition's height
# to their first buffers in the spine, driven only from outside. The router's
# estimate of a glitch on a net ahead of set and reset pins grows with that
# unbuffered run, so each reset gets a repeater halfway up the channel that its
# pins face. The channel has no rows, so it gets two short ones, each holding a
# tap and one repeater. They are made here, after tapcell, which would fill
# rows this short with end caps, and before pdngen, which draws their rails.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reset_ports {mrst_n frst_n}
set repeater_cell BUFx4_ASAP7_75t_L
proc microns {value} { format %.3f [expr {double($value) / $::dbu}] }

# CHANNEL
# The gap between south partitions nearest the reset pins.
set pin_x 0
foreach port $reset_ports {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $reset_ports]}]
}
set core [$block getCoreArea]
set south {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        lappend south [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set south [lsort -integer -index 0 $south]
set channel ""
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
    set distance [expr {abs(([lindex $left 1] + [lindex $right 0]) / 2 - $pin_x)}]
    if {$channel eq "" || $distance < [lindex $channel 2]} {
        set channel [list [lindex $left 1] [lindex $right 0] $distance]
    }
}
lassign $channel gap_left gap_right

# ROWS
# The rows keep the partition halo on both sides and hold a tap and a
# repeater. The pair meets at the middle of the south row, and each row takes
# the orientation of the core row at its height.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set tap_master [[ord::get_db] findMaster $tap_cell]
set repeater_master [[ord::get_db] findMaster $repeater_cell]
set halo [expr {round($partition_halo * $dbu)}]
set piece_sites [expr {([$tap_master getWidth] + [$repeater_master getWidth]) / $site_width}]
set steps [expr {($gap_left + $halo - [$core xMin] + $site_width - 1) / $site_width}]
set piece_x [expr {[$core xMin] + $steps * $site_width}]
set middle [expr {([$core yMin] + [lindex $south 0 2]) / 2}]
set first_row [expr {($middle - [$core yMin] + $site_height / 2) / $site_height - 1}]

# HOOKUP
# The rails reach the grid through the M2 to M5 stacks wherever an M5 strap of
# their net crosses them. The spine's M5 pattern, laid ground first in each
# pitch, leaves one strap at most in a channel this narrow. A net that none
# serves gets a strap of its own on an M5 track inside the rows, which runs up
# the channel into the spine and meets that net's straps there. Each rail runs
# a rail width past the straps it meets, for the enclosure of its vias.
# pdngen cut a strap that stood 0.084 um from the other net's back to a sliver
# over the rows, cut off from the grid; at 0.18 um it kept the strap whole. A
# new strap therefore takes the track farthest from the others, and where
# neither net is served, the rows grow by whole sites until both new straps
# fit that far apart.
set m5 [[ord::get_db_tech] findLayer M5]
set strap_width [expr {round([dict get $spine_m5 width] * $dbu)}]
set strap_pitch [expr {round([dict get $spine_m5 pitch] * $dbu)}]
set strap_clearance [expr {round(0.18 * $dbu)}]
set margin [[[ord::get_db_tech] findLayer M2] getWidth]
set first_centre [expr {[$core xMin] + round([dict get $spine_m5 offset] * $dbu)}]
set tracks [[$block findTrackGrid $m5] getGridX]

proc spine_straps_over {piece_x piece_end} {
    global first_centre strap_pitch strap_width margin
    set straps {}
    set served {}
    foreach net {VSS VDD} shift [list 0 [expr {$strap_pitch / 2}]] {
        set base [expr {$first_centre + $shift}]
        set step [expr {($piece_x - $base) / $strap_pitch}]
        for {set k [expr {$step - 1}]} {$k <= $step + 2} {incr k} {
            set centre [expr {$base + $k * $strap_pitch}]
            lappend straps $centre
            set low [expr {$centre - $strap_width / 2}]
            set high [expr {$low + $strap_width}]
            if {$high <= $piece_x || $low >= $piece_end} continue
            if {$low < $piece_x + $margin || $high > $piece_end - $margin} {
                error "spine M5 $net strap at [microns $low] um overhangs the reset rows' end"
            }
            lappend served $net
        }
    }
    list $straps $served
}

# The track for each net that no spine strap serves, farthest from every
# other strap, or an empty list where the rows hold no such choice.
proc new_straps {piece_x piece_end spine_straps nets} {
    global tracks strap_width strap_clearance margin
    set inside {}
    foreach centre $tracks {
        set low [expr {$centre - $strap_width / 2}]
        if {$low < $piece_x + $margin || $low + $strap_width > $piece_end - $margin} continue
        lappend inside $centre
    }
    set best ""
    foreach choice [expr {[llength $nets] == 1 ? [lmap centre $inside {list $centre}] :
                          [concat {*}[lmap first $inside {lmap second $inside {list $first $second}}]]}] {
        set others $spine_straps
        set clearance ""
        foreach centre $choice {
            foreach other $others {
                set gap [expr {abs($centre - $other) - $strap_width}]
                if {$clearance eq "" || $gap < $clearance} {
                    set clearance $gap
                }
            }
            lappend others $centre
        }
        if {$best eq "" || $clearance > [lindex $best 1]} {
            set best [list $choice $clearance]
        }
    }
    if {$best eq "" || [lindex $best 1] < $strap_clearance} {
        return {}
    }
    return $best
}

while 1 {
    set piece_end [expr {$piece_x + $piece_sites * $site_width}]
    if {$piece_end > $gap_right - $halo} {
        error "channel [microns $gap_left] to [microns $gap_right] um holds fewer than $piece_sites sites inside the halo"
    }
    lassign [spine_straps_over $piece_x $piece_end] spine_straps served
    set unserved [lmap net {VDD VSS} {expr {$net in $served ? [continue] : $net}}]
    set straps [new_straps $piece_x $piece_end $spine_straps $unserved]
    if {![llength $unserved] || [llength $straps]} break
    if {[llength $unserved] == 1} {
        error "no M5 track over the reset rows stands [microns $strap_clearance] um clear of the spine's straps for $unserved"
    }
    incr piece_sites
}

set repeaters {}
foreach port $reset_ports index {0 1} {
    set row [expr {$first_row + $index}]
    set y [expr {[$core yMin] + $row * $site_height}]
    set orient [expr {$row % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block RESET_ROW_$port $site $piece_x $y $orient HORIZONTAL $piece_sites $site_width

    set tap [odb::dbInst_create $block $tap_master RESET_TAP_$port]
    $tap setOrient $orient
    $tap setLocation $piece_x $y
    $tap setPlacementStatus FIRM

    set repeater [insert_buffer -buffer_cell $repeater_cell -net $port \
                      -buffer_name ${port}_repeater -net_name ${port}_repeated]
    set inst [$block findInst [get_full_name $repeater]]
    $inst setOrient $orient
    $inst setLocation [expr {$piece_x + [$tap_master getWidth]}] $y
    $inst setPlacementStatus FIRM
    lappend repeaters $inst
    puts "pdn: [$inst getName] on $port at [microns [expr {$piece_x + [$tap_master getWidth]}]] [microns $y] um ($orient)"
}
# Supplies first, since global_connect passes over cells held dont_touch.
global_connect
foreach inst $repeaters {
    $inst setDoNotTouch 1
}
puts "pdn: reset rows at x [microns $piece_x] to [microns $piece_end], y [microns [expr {[$core yMin] + $first_row * $site_height}]] to [microns [expr {[$core yMin] + ($first_row + 2) * $site_height}]] um, in channel [microns $gap_left] to [microns $gap_right] um"

foreach net $unserved centre [lindex $straps 0] {
    add_pdn_stripe -grid core -layer M5 -nets $net -number_of_straps 1 \
        -width [dict get $spine_m5 width] -pitch [dict get $spine_m5 pitch] \
        -offset [microns [expr {$centre - [$core xMin]}]]
    puts "pdn: $net M5 strap at x = [microns $centre] um for the reset rows, [microns [lindex $straps 1]] um clear"
}
