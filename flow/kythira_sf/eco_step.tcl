# RESETS APART FROM THE FABRIC CLOCK
# frst_n and mrst_n enter on M7 at the south edge and run the full height of a
# partition to their first buffers in the spine, on the tracks each side of
# fclk. A glitch that the clock couples onto either would reset a domain, and
# no timed path covers it. The resets are routed again with the M7 tracks
# beside the clock's run blocked, so that they leave its side; the blockages
# go once they are routed. A repeater halfway up the run, which the router's
# own estimate asks for, needs rows outside the frozen core (runs/crosstalk.rst).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set m7 [[ord::get_db_tech] findLayer M7]
set clock_net [$block findNet fclk]
set reset_nets [lmap name {frst_n mrst_n} { $block findNet $name }]
if {$clock_net eq "NULL" || "NULL" in $reset_nets} {
  error "eco_step: fclk, frst_n or mrst_n is missing"
}
if {[llength [info procs route_edits]] == 0} {
  error "eco_step: no router for edits of a routed layout (route_edits)"
}

# M7 shapes of a net's wire, as {xMin yMin xMax yMax}
proc m7_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
    lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

# CLOCK RUN
# The clock's longest M7 piece over the south partitions.
set south_low ""
set south_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  if {[$box yMin] == [[$block getCoreArea] yMin]} {
    set south_low [$box yMin]
    set south_high [$box yMax]
  }
}
set run ""
foreach shape [m7_shapes $clock_net] {
  lassign $shape x0 y0 x1 y1
  if {$y1 < $south_low || $y0 > $south_high} continue
  if {$run eq "" || $y1 - $y0 > [lindex $run 3] - [lindex $run 1]} {
    set run $shape
  }
}
if {$run eq "" || [lindex $run 3] - [lindex $run 1] < ($south_high - $south_low) / 2} {
  error "eco_step: fclk has no M7 run over the south partitions"
}
lassign $run run_x0 run_y0 run_x1 run_y1

# NEIGHBOURS
# The nearest M7 metal of other nets each side of the run, supply straps
# included, bounds the blockage; the resets' own wires go.
set reach [expr {2 * $dbu}]
set west [expr {$run_x0 - $reach}]
set east [expr {$run_x1 + $reach}]
proc note_neighbour {x0 x1} {
  global west east run_x0 run_x1
  if {$x1 <= $run_x0 && $x1 > $west} {
    set west $x1
  }
  if {$x0 >= $run_x1 && $x0 < $east} {
    set east $x0
  }
}
foreach net [$block getNets] {
  if {$net eq $clock_net || $net in $reset_nets} continue
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        if {[$box yMax] < $run_y0 || [$box yMin] > $run_y1} continue
        note_neighbour [$box xMin] [$box xMax]
      }
    }
    continue
  }
  foreach shape [m7_shapes $net] {
    lassign $shape x0 y0 x1 y1
    if {$y1 < $run_y0 || $y0 > $run_y1} continue
    note_neighbour $x0 $x1
  }
}

# BLOCKAGES AND ROUTE
# They keep the clock rule's spacing from the run, or the wider spacing that
# the layer asks of wide metal, and the latter from the neighbours. Nearer, the
# router moves the clock instead. They start above the pins' escapes.
set low [expr {$south_low + round(0.04 * $dbu)}]
set high [expr {$south_high - round(0.08 * $dbu)}]
set clock_spacing [[[$clock_net getNonDefaultRule] getLayerRule $m7] getSpacing]
set wide_spacing [$m7 getSpacing [expr {round(0.5 * $dbu)}] [expr {$high - $low}]]
set inner [expr {max($clock_spacing, $wide_spacing)}]
set blockages {}
foreach {x0 x1} [list [expr {$west + $wide_spacing}] [expr {$run_x0 - $inner}] \
                   [expr {$run_x1 + $inner}] [expr {$east - $wide_spacing}]] {
  if {$x1 > $x0} {
    lappend blockages [odb::dbObstruction_create $block $m7 $x0 $low $x1 $high]
  }
}
puts [format "eco_step: fclk on M7 at x = %.3f um, M7 blocked from %.3f to %.3f um and %.3f to %.3f um, y = %.3f to %.3f um" \
  [expr {($run_x0 + $run_x1) / 2.0 / $dbu}] \
  [expr {double($west + $wide_spacing) / $dbu}] [expr {double($run_x0 - $inner) / $dbu}] \
  [expr {double($run_x1 + $inner) / $dbu}] [expr {double($east - $wide_spacing) / $dbu}] \
  [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]

set clock_shapes [m7_shapes $clock_net]
open_edits
foreach net $reset_nets {
  odb::dbWire_destroy [$net getWire]
}
route_edits
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {[m7_shapes $clock_net] ne $clock_shapes} {
  error "eco_step: the router moved fclk while it routed the resets"
}
foreach net $reset_nets {
  set pieces [lmap shape [m7_shapes $net] {
    lassign $shape x0 y0 x1 y1
    format "x %.3f y %.3f to %.3f" [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]
  }]
  puts "eco_step: [$net getName] M7 [join $pieces {, }]"
}

# CROSSTALK MARGIN
# The router also warns that switching neighbours may slow the edges at the
# partitions' pins, and sign-off times no crosstalk. Some functional partition
# pins lay on paths with under 30 ps of setup slack (runs/crosstalk.rst). The
# repair's own extraction reads long spine wires up to 10 ps faster than
# sign-off's kind, so the repair that follows aims at 40 ps to leave 30.
set ::routed_setup_margin 40
