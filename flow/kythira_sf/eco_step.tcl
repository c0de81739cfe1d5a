# RESET REPEATERS
# frst_n and mrst_n enter on M7 at the south edge and run the full height of
# a partition to their first buffers in the spine, beside fclk and driven
# only from outside the block. The router's estimate of a glitch on a net
# ahead of set and reset pins follows the length of such a run. Neither a
# buffer at the pin nor a separate track cleared it, and a repeater halfway
# up the run did (runs/crosstalk.rst). Each reset therefore gets a repeater
# in the channel that its pins face, on a short piece of row of its own.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set reset_ports {frst_n mrst_n}
set repeater_cell BUFx4_ASAP7_75t_L
set row_height 0.27
set site_width 0.054
# The floorplan keeps rows 1.08 um off the partitions and cuts pieces under
# 14 um, so no channel has rows. This piece keeps four sites off each
# partition edge, which leaves the cells' M1 clear of the partitions'
# blockages, and it carries its own tap.
set channel_halo 0.216
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

foreach name [list {*}$reset_ports fclk] {
  if {[$block findBTerm $name] eq "NULL"} {
    error "eco_step: no port $name"
  }
}
if {[llength [info procs route_edits]] == 0} {
  error "eco_step: no router for edits of a routed layout (route_edits)"
}

# CHANNEL
# The gap between the south partitions nearest the reset pins.
set pin_x {}
foreach name $reset_ports {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set pin_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set core [$block getCoreArea]
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    lappend south [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set south [lsort -real -index 0 $south]
set best ""
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
  set gap_left [lindex $left 1]
  set gap_right [lindex $right 0]
  set distance [expr {abs(($gap_left + $gap_right) / 2.0 - $pin_x)}]
  if {$best eq "" || $distance < [lindex $best 2]} {
    set best [list $gap_left $gap_right $distance]
  }
}
lassign $best gap_left gap_right
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set spine_y [lindex $south 0 2]
set row_x [expr {$core_x + ceil(($gap_left + $channel_halo - $core_x) / $site_width - 1e-6) * $site_width}]
set row_sites [expr {int(floor(($gap_right - $channel_halo - $row_x) / $site_width + 1e-6))}]
set row_end [expr {$row_x + $row_sites * $site_width}]

# SUPPLY
# The channel holds a VDD strap on M5, and every M8 strap crosses it. Two rows
# share a VSS rail, placed under the M8 VSS strap nearest the middle of the
# run, so that the rail rises straight to it.
proc strap_shapes {net_name layer_name} {
  set shapes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne $layer_name} continue
      lappend shapes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $shapes
}
set middle [expr {($core_y + $spine_y) / 2.0}]
set ground_strap ""
foreach shape [strap_shapes VSS M8] {
  lassign $shape x0 y0 x1 y1
  if {$x0 > $row_x || $x1 < $row_end} continue
  set distance [expr {abs(($y0 + $y1) / 2.0 - $middle)}]
  if {$ground_strap eq "" || $distance < [lindex $ground_strap end]} {
    set ground_strap [list $y0 $y1 $distance]
  }
}
set power_strap ""
foreach shape [strap_shapes VDD M5] {
  lassign $shape x0 y0 x1 y1
  if {$x0 >= $row_x + 4 * $site_width && $x1 <= $row_end && $y0 < $middle && $y1 > $middle} {
    set power_strap [expr {($x0 + $x1) / 2.0}]
  }
}
if {$ground_strap eq "" || $power_strap eq ""} {
  error "eco_step: no M8 VSS strap or M5 VDD strap over the channel at x = $row_x to $row_end"
}

# A row with an odd index from the core edge is flipped and has VDD at its
# foot, so a pair from an odd index has VSS between two VDD rails.
set strap_middle [expr {([lindex $ground_strap 0] + [lindex $ground_strap 1]) / 2.0}]
set first_row [expr {int(round(($strap_middle - $core_y) / $row_height)) - 1}]
if {$first_row % 2 == 0} {
  if {$core_y + ($first_row + 1) * $row_height - $strap_middle > 0} {
    incr first_row -1
  } else {
    incr first_row
  }
}
set row_y [expr {$core_y + $first_row * $row_height}]
set ground_rail [expr {$row_y + $row_height}]
if {$ground_rail < [lindex $ground_strap 0] || $ground_rail > [lindex $ground_strap 1]} {
  error "eco_step: VSS rail at $ground_rail misses the M8 strap"
}
puts [format "eco_step: channel %.3f to %.3f um, rows at y = %.3f um, %d sites from x = %.3f um" \
  $gap_left $gap_right $row_y $row_sites $row_x]

open_edits

# ROWS AND TAPS
set site [[lindex [$block getRows] 0] getSite]
set tap_master [[ord::get_db] findMaster $tap_cell]
set orients {}
for {set index 0} {$index < 2} {incr index} {
  set y [expr {$row_y + $index * $row_height}]
  set orient [expr {($first_row + $index) % 2 ? "MX" : "R0"}]
  lappend orients $orient
  odb::dbRow_create $block RESET_REPEATER_ROW_$index $site [dbu $row_x] [dbu $y] $orient HORIZONTAL \
    $row_sites [dbu $site_width]
  set tap [odb::dbInst_create $block $tap_master RESET_REPEATER_TAP_$index]
  $tap setOrient $orient
  $tap setLocation [dbu $row_x] [dbu $y]
  $tap setPlacementStatus FIRM
}

# RAILS
# Followpin rails on M1 and M2 as in the spine, with a via every micron.
set rail_width 0.018
proc add_shape {swire layer_name x0 y0 x1 y1} {
  odb::dbSBox_create $swire [$::tech findLayer $layer_name] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}
proc add_via {swire via_name x y} {
  odb::dbSBox_create $swire [$::tech findVia $via_name] [dbu $x] [dbu $y] STRIPE
}
set power_wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set ground_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set rails [list $power_wire $row_y $ground_wire $ground_rail $power_wire [expr {$row_y + 2 * $row_height}]]
foreach {swire y} $rails {
  foreach layer_name {M1 M2} {
    add_shape $swire $layer_name $row_x [expr {$y - $rail_width / 2}] $row_end [expr {$y + $rail_width / 2}]
  }
  for {set x [expr {$row_x + 0.5}]} {$x < $row_end - 0.2} {set x [expr {$x + 1.0}]} {
    add_via $swire VIA12 $x $y
  }
}

# HOOKUP
# Single-cut stacks, with pads on each layer long enough for its minimum area:
# the VDD rails rise to the M5 strap, and the VSS rail to the M8 strap. The
# VSS stack stands four M5 tracks east of the VDD strap, clear of it and of
# the M7 wires that leave the south pins.
set pads {M3 {0.018 0.060} M4 {0.100 0.024} M5 {0.024 0.100} M6 {0.080 0.032} M7 {0.032 0.080}}
proc add_stack {swire x y vias} {
  foreach via_name $vias {
    add_via $swire $via_name $x $y
    set upper [string index $via_name end]
    if {[dict exists $::pads M$upper]} {
      lassign [dict get $::pads M$upper] width height
      add_shape $swire M$upper [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
        [expr {$x + $width / 2}] [expr {$y + $height / 2}]
    }
  }
}
foreach y [list $row_y [expr {$row_y + 2 * $row_height}]] {
  add_stack $power_wire $power_strap $y {VIA23 VIA34 VIA45}
}
set ground_x [expr {$power_strap + 4 * 0.048}]
add_stack $ground_wire $ground_x $ground_rail {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78}
puts [format "eco_step: VDD stacks at x = %.3f um, VSS stack at x = %.3f um to the M8 strap at y = %.3f to %.3f um" \
  $power_strap $ground_x [lindex $ground_strap 0] [lindex $ground_strap 1]]

# REPEATERS
# The reset port nets are dont_touch in the database, and are so again once
# the repeaters are in.
set repeater_x [expr {$row_x + 10 * $site_width}]
foreach port $reset_ports orient $orients index {0 1} {
  set net [$block findNet $port]
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  set repeater [insert_buffer -buffer_cell $repeater_cell -net $port \
                  -buffer_name ${port}_repeater -net_name ${port}_repeated]
  set inst [$block findInst [get_full_name $repeater]]
  $inst setOrient $orient
  $inst setLocation [dbu $repeater_x] [dbu [expr {$row_y + $index * $row_height}]]
  $inst setPlacementStatus FIRM
  foreach pin_net [list $net [[$inst findITerm Y] getNet]] {
    set wire [$pin_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  $net setDoNotTouch $touch
  puts "eco_step: [$inst getName] on $port at [format %.3f $repeater_x] [format %.3f [expr {$row_y + $index * $row_height}]] um"
}
global_connect
route_edits

# CROSSTALK MARGIN
# The router also warns that switching neighbours may slow the edges at the
# partitions' pins, and sign-off times no crosstalk. Eleven functional
# partition pins lay on paths with under 30 ps of setup slack
# (runs/crosstalk.rst), so the repair that follows aims at 30 ps.
set ::routed_setup_margin 30
