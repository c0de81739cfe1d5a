# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin traces back to, through
# clock gates, buffers and inverters.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc flop_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc is_flop {inst} {
    regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

# The flop behind a data pin or ahead of an output, through buffers and inverters.
proc flop_behind {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[is_flop $cell]} {
            return $cell
        }
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

proc flops_ahead {inst} {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[is_flop $cell] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $cell
            } elseif {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm Y] getNet]
            }
        }
    }
    return $found
}

# SCAN STITCHING
# Each domain's flops are cut by x into strips, one a chain. A chain runs east
# along the south half of its strip and back west along the north half. A
# synchronizer's first stage is always followed by its own second stage, so no
# chain ends on it and its output feeds nothing else in shift.
proc scan_stitch_domain {domain chains} {
    set flops {}
    foreach inst [scan_flops] {
        if {[flop_domain $inst] eq $domain} {
            lappend flops $inst
        }
    }

    set second_stage {}
    foreach inst $flops {
        set source [flop_behind [$inst findITerm D]]
        if {$source eq "" || [flop_domain $source] eq $domain} continue
        set next [flops_ahead $inst]
        if {[llength $next] != 1 || ![string match SDFH* [[[lindex $next 0] getMaster] getName]]} {
            error "synchronizer [$inst getName] has no single scan second stage"
        }
        dict set second_stage $inst [lindex $next 0]
    }
    set units {}
    set paired [dict values $second_stage]
    foreach inst $flops {
        if {$inst in $paired} continue
        lassign [inst_centre $inst] x y
        set members [list $inst]
        if {[dict exists $second_stage $inst]} {
            lappend members [dict get $second_stage $inst]
        }
        lappend units [list $members $x $y]
    }

    set units [lsort -integer -index 1 $units]
    set total [llength $units]
    set count [llength $chains]
    set lengths {}
    for {set index 0} {$index < $count} {incr index} {
        set chain [lindex $chains $index]
        set strip [lrange $units [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set by_height [lsort -integer -index 2 $strip]
        set half [expr {[llength $by_height] / 2}]
        set out [lsort -integer -increasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
        set back [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]

        set previous [port_net scan_in\[$chain\]]
        set length 0
        foreach unit [concat $out $back] {
            foreach inst [lindex $unit 0] {
                set si [$inst findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    $si disconnect
                }
                $si connect $previous
                set previous [output_net $inst QN]
                incr length
            }
        }
        set port [[ord::get_db_block] findBTerm scan_out\[$chain\]]
        $port disconnect
        $port connect $previous
        lappend lengths $length
    }
    puts "scan: $domain chains [join $chains ,] of $lengths flops, [dict size $second_stage] synchronizers kept in step"
    return $lengths
}
