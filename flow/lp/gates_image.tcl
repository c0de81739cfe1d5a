source flow/lib/common.tcl
source flow/$level/config.tcl

read_platform_lefs $macros
read_def $::env(FLOW_IMAGE_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Straight pieces of a routed net, as {x0 y0 x1 y1} in database units.
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        lappend segments [concat $last $point]
      }
      set last $point
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last {}
    }
  }
  return $segments
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# GATED MACRO CLOCKS
# Each gate's output is followed through the tree's buffers to the macro.
set names {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  } elseif {[string match *u_ram.u_clock_gate.u_icg [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set gates {}
foreach name [lsort -dictionary $names] {
  lappend gates [$block findInst $name]
}
if {[llength $gates] != $macro_count} {
  error "found [llength $gates] macro clock gates for $macro_count macros"
}

set kept {}
set routes {}
set pins {}
puts [format "%-48s %-18s %-6s %8s %8s %9s %9s %7s" gate cell orient x y clk_dist routed buffers]
foreach gate $gates {
  lappend kept $gate
  set output [$gate findITerm GCLK]
  set nets [list [$output getNet]]
  set clk ""
  set length 0
  set buffers 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend routes $net
    foreach segment [wire_segments $net] {
      lassign $segment x0 y0 x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst eq $gate} continue
      if {[[$inst getMaster] isBlock]} {
        set clk $iterm
      } else {
        lappend kept $inst
        incr buffers
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal]} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  if {$clk eq ""} {
    error "[$gate getName] reaches no macro clock pin"
  }
  lassign [center [$output getBBox]] gate_x gate_y
  lassign [center [$clk getBBox]] clk_x clk_y
  lappend pins [$clk getBBox]
  lassign [$gate getLocation] x y
  puts [format "%-48s %-18s %-6s %8s %8s %9s %9s %7d" [string map {\\ ""} [$gate getName]] \
    [[$gate getMaster] getName] [string map {R0 N MX FS MY FN R180 S} [$gate getOrient]] [microns $x] [microns $y] \
    [microns [expr {abs($gate_x - $clk_x) + abs($gate_y - $clk_y)}]] [microns $length] $buffers]
}

# MARKERS
# Only the macros and the gated clocks' cells and wires are kept in this
# session, which writes nothing back. Highlights and labels do not show in
# the offscreen image, so the marks are special wires of a net of their own
# on M6 and M7, drawn over the gated clocks' thin wires: a ring round each
# gate, the route widened along its wires, and a square on the clk pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || $inst in $kept} continue
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routes} continue
  odb::dbNet_destroy $net
}

set marker [odb::dbNet_create $block gate_markers]
$marker setSpecial
$marker setSigType SIGNAL
set shapes [odb::dbSWire_create $marker ROUTED]
set ring_layer [$tech findLayer M6]
set route_layer [$tech findLayer M7]

set margin [expr {round(1.2 * $dbu)}]
set stroke [expr {round(0.4 * $dbu)}]
foreach gate $gates {
  set box [$gate getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  odb::dbSBox_create $shapes $ring_layer $x0 $y0 $x1 [expr {$y0 + $stroke}] STRIPE
  odb::dbSBox_create $shapes $ring_layer $x0 [expr {$y1 - $stroke}] $x1 $y1 STRIPE
  odb::dbSBox_create $shapes $ring_layer $x0 $y0 [expr {$x0 + $stroke}] $y1 STRIPE
  odb::dbSBox_create $shapes $ring_layer [expr {$x1 - $stroke}] $y0 $x1 $y1 STRIPE
}

set half [expr {round(0.25 * $dbu)}]
foreach net $routes {
  foreach segment [wire_segments $net] {
    lassign $segment x0 y0 x1 y1
    odb::dbSBox_create $shapes $route_layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
      [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] STRIPE
  }
}
set half [expr {round(0.6 * $dbu)}]
foreach box $pins {
  lassign [center $box] x y
  odb::dbSBox_create $shapes $route_layer [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}] STRIPE
}

save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_IMAGE)
