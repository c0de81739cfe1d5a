# SCAN FLOP SWAP
# Synthesis maps every register to DFFHQN. Each one is replaced by the SDFH
# of the same drive and threshold, under the same name, with SE on the scan
# enable. SI stays open until the chains are stitched after placement.
proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
  }
  puts "scan: [llength $flops] flops swapped to SDFH"
  return [llength $flops]
}

# SCAN STITCHING
# Chains are cut from the placed flops by location: the flops are split by x
# into equal strips, one a chain, and each chain runs down the west half of
# its strip and back up the east half, so both ends lie at the north edge
# beside their ports. SDFH has only QN, so every stage inverts.
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Tie cells and buffers that only drove the tied-off scan outputs.
proc remove_unloaded_drivers {} {
  set block [ord::get_db_block]
  set removed 1
  set total 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^(TIEHI|TIELO|BUF|HB)} [$master getName]]} continue
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
        incr total
      }
    }
  }
  return $total
}

# Chains first to first+count-1 are cut from the given flops, by default
# every scan flop of the block; a level with several clock domains calls it
# once for each domain.
proc scan_stitch_chains {first count in_port out_port {instances {}}} {
  if {[llength $instances] == 0} {
    set instances [scan_flops]
  }
  set flops {}
  foreach inst $instances {
    lassign [inst_centre $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set lengths {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set start [expr {$index * $total / $count}]
    set end [expr {($index + 1) * $total / $count - 1}]
    set strip [lrange $flops $start $end]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]

    set previous [port_net $in_port\[$chain\]]
    foreach entry [concat $down $up] {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst QN]
    }

    set out [[ord::get_db_block] findBTerm $out_port\[$chain\]]
    $out disconnect
    $out connect $previous
    lappend lengths [llength $strip]
  }
  set removed [remove_unloaded_drivers]
  puts "scan: $count chains of $lengths flops, $removed tie-off cells removed"
  return $lengths
}
