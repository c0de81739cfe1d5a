source flow/kythira_sf/place.tcl

# RESET REPEATERS
# Each reset port meets its repeater in the channel and nothing else. The port
# nets are held before buffer_ports, so that no port buffer goes in ahead of
# the repeaters, which stand as the ports' buffers.
foreach port {mrst_n frst_n} {
    set net [$block findNet $port]
    set iterms [$net getITerms]
    set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL"}]
    if {$inst eq "NULL" || ![string match ${port}_repeater* [$inst getName]] || [$inst getPlacementStatus] ne "FIRM"} {
        error "$port meets [llength $iterms] pins, not only its FIRM repeater"
    }
    $net setDoNotTouch 1
}
