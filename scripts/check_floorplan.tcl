set level $::env(FLOW_LEVEL)
source flow/$level/config.tcl

# A metal revision has no floorplan of its own and is held to its base
# level's targets, which FLOW_CHECK_TARGETS names.
if {[info exists ::env(FLOW_CHECK_TARGETS)]} {
  source $::env(FLOW_CHECK_TARGETS)
} else {
  source flow/$level/targets.tcl
}

source [file join [file dirname [info script]] used_spares.tcl]
if {[catch {read_used_spares} listed]} {
  puts "FAIL: $listed"
  exit 1
}
lassign $listed used_list used_names

read_db $::env(FLOW_CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# Spares in the used list count as logic.
proc is_spare {inst} {
  set name [$inst getName]
  expr {[string match spare_* $name] && $name ni $::used_names}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# PLACEMENT
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

# USED SPARES
if {$used_list ne ""} {
  set absent [lmap name $used_names {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
  check [expr {[llength $absent] == 0}] "every used spare in [$block getName] ([llength $absent] absent)"
  foreach name [lrange $absent 0 4] {
    puts "  $name"
  }
}

# UTILIZATION
# Spare cells (prefix spare_) are counted apart from the logic. Fillers of a
# routed layout are left out.
set used 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[is_spare $inst]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  } else {
    set used [expr {$used + $area}]
  }
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
lassign $utilization_range low high
check [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%% within %.0f%% to %.0f%%" $utilization $low $high]

# KEEP-OUTS
set margin [expr {round($macro_keepout * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$cell getName] lies within $macro_keepout um of [$macro getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "no cell within $macro_keepout um of a macro ($intruders found)"

# MACROS
set outside 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
check [expr {$outside == 0}] "every macro inside the core ($outside outside)"

dict for {master expected} $macro_orientations {
  set found {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $master} {
      dict incr found [$macro getOrient]
    }
  }
  set ok 1
  dict for {orient count} $expected {
    if {![dict exists $found $orient] || [dict get $found $orient] != $count} {
      set ok 0
    }
  }
  if {[dict size $found] != [dict size $expected]} {
    set ok 0
  }
  check $ok "$master orientations $found, expected $expected"
}

# A macro's signal pins must face rows: the strip beside the edge that holds
# them lies inside the core and under no other macro.
set blind 0
foreach macro $macros {
  set pin_box ""
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin_box [$iterm getBBox]
    break
  }
  if {$pin_box eq ""} continue
  set box [$macro getBBox]
  set gaps [dict create \
    left [expr {[$pin_box xMin] - [$box xMin]}] right [expr {[$box xMax] - [$pin_box xMax]}] \
    bottom [expr {[$pin_box yMin] - [$box yMin]}] top [expr {[$box yMax] - [$pin_box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $edge {
    left {set strip [list [expr {[$box xMin] - $margin}] [$box yMin] [$box xMin] [$box yMax]]}
    right {set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]}
    bottom {set strip [list [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [$box yMin]]}
    top {set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $margin}]]}
  }
  lassign $strip sx0 sy0 sx1 sy1
  set faces_rows [expr {$sx0 >= [$core xMin] && $sx1 <= [$core xMax] && $sy0 >= [$core yMin] && $sy1 <= [$core yMax]}]
  foreach other $macros {
    if {$other eq $macro} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] > $sx0 && [$other_box xMin] < $sx1 && [$other_box yMax] > $sy0 && [$other_box yMin] < $sy1} {
      set faces_rows 0
    }
  }
  if {!$faces_rows} {
    incr blind
    puts "  [$macro getName] ([$macro getOrient]) has its pins against an edge or a macro"
  }
}
check [expr {$blind == 0}] "every macro's pin edge faces free rows ($blind blocked)"

# PINS
set edge_coordinate [dict create top [$die yMax] bottom [$die yMin] left [$die xMin] right [$die xMax]]
if {![info exists pin_sides]} {
  set pin_sides [list $pin_side *]
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin_side ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {$pin_side eq "" && [string match $pattern [$bterm getName]]} {
        set pin_side $side
      }
    }
  }
  if {$pin_side eq ""} {
    incr misplaced
    puts "  [$bterm getName] has no side in the targets"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    incr misplaced
    puts "  [$bterm getName] has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $pin_side {
        top {set touches [expr {[$box yMax] == [dict get $edge_coordinate top]}]}
        bottom {set touches [expr {[$box yMin] == [dict get $edge_coordinate bottom]}]}
        left {set touches [expr {[$box xMin] == [dict get $edge_coordinate left]}]}
        right {set touches [expr {[$box xMax] == [dict get $edge_coordinate right]}]}
      }
      if {!$touches || $layer ni $pin_layers} {
        incr misplaced
        if {$misplaced <= 5} {
          puts "  [$bterm getName] on $layer at [microns [$box xMin]] [microns [$box yMin]]"
        }
      }
    }
  }
}
check [expr {$misplaced == 0}] "every signal pin on its edge ([dict keys $pin_sides]) on $pin_layers ($misplaced off)"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
check [expr {$max_signal_layer eq $top_routing_layer}] "flow routes signals up to $max_signal_layer, target $top_routing_layer"
check [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "database routing limit at level [$block getMaxRoutingLayer], target $top_level"
if {![info exists top_supply_layer]} {
  set top_supply_layer $top_routing_layer
}
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_shapes 0
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        incr high_shapes
      }
    }
  }
}
check [expr {$high_shapes == 0}] "no pin above $top_routing_layer, no supply shape above $top_supply_layer ($high_shapes found)"

# SCAN CHAINS
# Each chain is traced back from its output port through buffers and
# inverters, flop by flop over SI, to its input port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

if {![info exists unscanned_masters]} {
  set unscanned_masters {}
}
set scan_flops 0
set plain_flops 0
foreach cell $cells {
  if {[is_spare $cell]} continue
  set name [[$cell getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    set listed 0
    foreach pattern $unscanned_masters {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      incr plain_flops
      puts "  [$cell getName] is not a scan flop"
    }
  }
}
check [expr {$plain_flops == 0}] "every register is a scan flop ($plain_flops plain)"

set chained 0
set longest 0
set broken 0
set spares_chained 0
if {![info exists scan_chain_ports]} {
  set scan_chain_ports {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend scan_chain_ports $chain
  }
}
foreach chain $scan_chain_ports {
  set out [$block findBTerm "scan_out\[$chain\]"]
  set in_name "scan_in\[$chain\]"
  set length 0
  set status "no port"
  if {$out ne "NULL"} {
    set net [$out getNet]
    set status "open"
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
      if {[lsearch -exact [lmap b [$net getBTerms] {$b getName}] $in_name] >= 0} {
        set status "complete"
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[is_spare $inst]} {
          incr spares_chained
        } else {
          incr length
        }
        set net [[$inst findITerm SI] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        set status "stops at $master [$inst getName]"
        break
      }
    }
  }
  if {$status ne "complete" || $length == 0} {
    incr broken
    puts "  chain $chain: $status after $length flops"
  }
  incr chained $length
  set longest [expr {max($longest, $length)}]
}
check [expr {$broken == 0}] "$scan_chains chains from scan_in to scan_out ($broken broken)"
check [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"
check [expr {$longest <= $scan_chain_max}] "longest chain $longest flops, at most $scan_chain_max"

set enable_net [[$block findBTerm $scan_enable] getNet]
set enable_loads [llength [$enable_net getITerms]]
check [expr {$enable_loads <= $scan_enable_max_fanout}] \
  "$scan_enable drives a buffer tree ($enable_loads loads at the port, at most $scan_enable_max_fanout)"

if {$spare_cells > 0} {
  check [expr {$spares_chained == 0}] "no spare flop on a chain ($spares_chained found)"
  puts [format "spares: %d cells, %.1f um2 (%.2f%% of the core), left off the counts above" \
    $spare_cells [expr {$spare_area / $dbu / $dbu}] [expr {100.0 * $spare_area / (double([$core dx]) * [$core dy])}]]
}
if {$used_list eq ""} {
  puts "used spares: none listed"
} else {
  puts "used spares: [llength $used_names] listed in $used_list, counted with the logic"
}
puts "check_floorplan $level: $failures failed"
if {$failures > 0} {
  exit 1
}
