# PORT REGISTERS
# The link ports are registered at their own flops. Those flops are fenced
# into the end of the spine beside their pins, so that the router next door
# and the home agent see the short pin-to-flop paths that their budgets assume.

# The flops that take an input port, or drive an output port, directly or
# through buffers and inverters. Synthesis puts an inverter behind each output
# flop because SDFH has only QN.
proc flops_on_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set found {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV)} $master]} {
                set pin [expr {$inward ? "Y" : "A"}]
                lappend nets [[$inst findITerm $pin] getNet]
            }
        }
    }
    return $found
}

proc fence_port_flops {name patterns box} {
    set block [ord::get_db_block]
    set flops {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend flops {*}[flops_on_port [$bterm getName]]
                break
            }
        }
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst [lsort -unique $flops] {
        $group addInst $inst
    }
    puts "place: [llength [lsort -unique $flops]] flops fenced into $name"
}

# The spine lies between the two rows of partitions, less their halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_low [$core yMin]
set spine_high [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}
set halo [expr {round($partition_halo * $dbu)}]
set depth [expr {round($port_register_depth * $dbu)}]
set low [expr {$spine_low + $halo}]
set high [expr {$spine_high - $halo}]
fence_port_flops west_ports {req_* evn_*} [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]
fence_port_flops east_ports {rsp_*} [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high]

# MERGE PADDING
# Each half's response merge takes four banks' responses beside the north
# row's pin edge. Packed at the spine's density it left gcell edges over the
# adjusted capacity of the horizontal layers at global route, so its cells
# get padding and spread along the spine.
set_placement_padding -instances [get_cells u_half_*] -left $merge_padding -right $merge_padding
