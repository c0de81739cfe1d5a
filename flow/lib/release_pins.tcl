# PIN TABLE
# Every top pin goes where the released abstract that pin_table names has it.
# Supply pins are listed too, but the grid makes them.
set pin_directions [dict create]
set pin_shapes [dict create]
set supply_pins {}
set handle [open $pin_table]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        dbu { set table_dbu [lindex $fields 1] }
        die { set table_die [lrange $fields 1 end] }
        name {}
        default {
            if {[llength $fields] != 8} {
                error "$pin_table: unparsed line: $line"
            }
            lassign $fields name direction use layer
            if {$use in {POWER GROUND}} {
                lappend supply_pins $name
                continue
            }
            dict set pin_directions $name $direction
            dict lappend pin_shapes $name [list $layer {*}[lrange $fields 4 7]]
        }
    }
}
close $handle
if {![info exists table_dbu] || ![info exists table_die] || ![dict size $pin_shapes]} {
    error "$pin_table holds no units, die or pins"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {$table_dbu != $dbu} {
    error "$pin_table is in $table_dbu units per micron, the block in $dbu"
}

# DIE
set die [$block getDieArea]
set block_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set release_die [lmap value $table_die {expr {round($value * $dbu)}}]
if {$block_die ne $release_die} {
    error "die [lmap value $block_die {expr {double($value) / $dbu}}] um differs from $pin_table's $table_die um"
}

# PIN SET
set block_pins [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $supply_pins} continue
    dict set block_pins [$bterm getName] $bterm
}
set unlisted [lmap name [dict keys $block_pins] {
    if {[dict exists $pin_shapes $name]} continue
    set name
}]
set absent [lmap name [dict keys $pin_shapes] {
    if {[dict exists $block_pins $name]} continue
    set name
}]
set problems {}
if {[llength $unlisted]} {
    lappend problems "[llength $unlisted] block pins are not in $pin_table ([lrange $unlisted 0 4])"
}
if {[llength $absent]} {
    lappend problems "[llength $absent] table pins are not in the block ([lrange $absent 0 4])"
}
if {[llength $problems]} {
    error [join $problems "; "]
}

# PLACEMENT
# Each rectangle goes straight into the database. place_pin takes a centre
# and a size, so it rounds the 69 nm M7 pins one unit past the die edge.
set tech [ord::get_db_tech]
dict for {name shapes} $pin_shapes {
    set bterm [dict get $block_pins $name]
    if {[$bterm getIoType] ne [dict get $pin_directions $name]} {
        error "pin $name is [$bterm getIoType] here and [dict get $pin_directions $name] in $pin_table"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
        set layer [$tech findLayer [lindex $shape 0]]
        if {$layer eq "NULL"} {
            error "pin $name is on [lindex $shape 0], which the technology lacks"
        }
        odb::dbBox_create $bpin $layer {*}[lmap value [lrange $shape 1 4] {expr {round($value * $dbu)}}]
    }
    $bpin setPlacementStatus FIRM
}
puts "pins: [dict size $pin_shapes] pins placed FIRM from $pin_table"
