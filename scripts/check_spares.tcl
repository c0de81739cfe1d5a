set failures 0

proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

source [file join [file dirname [info script]] used_spares.tcl]
if {[catch {read_used_spares} listed]} {
  stop $listed
}
lassign $listed used_list used_names

# DATABASE
# A DEF is read over the platform's cell LEFs and those named in
# FLOW_CHECK_LEFS, for macros and partitions. It holds no dont_touch, so the
# flop check needs a database.
if {![info exists ::env(FLOW_CHECK_DB)]} {
  stop "FLOW_CHECK_DB names no layout"
}
set layout $::env(FLOW_CHECK_DB)
if {![file readable $layout]} {
  stop "cannot read $layout"
}
set from_def [string match *.def $layout]
if {$from_def} {
  if {![info exists ::env(PLATFORM_DIR)]} {
    stop "PLATFORM_DIR names no platform for the LEFs of $layout"
  }
  set platform $::env(PLATFORM_DIR)
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach tag {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  if {[info exists ::env(FLOW_CHECK_LEFS)]} {
    lappend lefs {*}$::env(FLOW_CHECK_LEFS)
  }
  foreach lef $lefs {
    if {![file readable $lef] || [catch {read_lef $lef} message]} {
      stop "cannot read $lef"
    }
  }
  if {[catch {read_def $layout} message]} {
    stop "cannot read $layout: $message"
  }
} elseif {[catch {read_db $layout} message]} {
  stop "cannot read $layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$layout holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# SPARES
# Spares in the used list are logic, checked only for driving it. Every
# other spare stays tied and open.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {![llength $spares]} {
  stop "[$block getName] has no spare cell"
}

set absent [lmap name $used_names {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
set used {}
set unused {}
foreach inst $spares {
  if {[$inst getName] in $used_names} {
    lappend used $inst
  } else {
    lappend unused $inst
  }
}

proc kind {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+[0-9]*)x} $name -> family]} {
    set family $name
  }
  return $family
}

proc is_tie {inst} {
  expr {[[$inst getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH}}
}

proc kind_counts {insts} {
  set kinds {}
  foreach inst $insts {
    dict incr kinds [kind $inst]
  }
  join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] {string cat $kind " " $count}] {, }
}

# COUNTS BY KIND AND REGION
# The core is cut into three columns and three bands, printed north first.
set core [$block getCoreArea]
set area 0.0
set grid {}
set ties {}
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min(2, max(0, 3 * ($x - [$core xMin]) / [$core dx]))}]
  set band [expr {min(2, max(0, 3 * ($y - [$core yMin]) / [$core dy]))}]
  dict incr grid $column,$band
  if {[is_tie $inst] && [$inst getName] ni $used_names} {
    lappend ties [list $x $y]
  }
}
puts [format "spares: %d cells, %.1f um2 in %s" [llength $spares] $area [$block getName]]
puts "  by kind: [kind_counts $spares]"
if {$used_list eq ""} {
  puts "  used: none listed"
} else {
  puts "  used: [llength $used] from $used_list[expr {[llength $used] ? ": [kind_counts $used]" : ""}]"
  puts "  unused: [llength $unused][expr {[llength $unused] ? ": [kind_counts $unused]" : ""}]"
}
puts [format "  by region %8s %8s %8s" west middle east]
foreach band {2 1 0} label {north middle south} {
  set line [format "  %-9s" $label]
  foreach column {0 1 2} {
    append line [format " %8d" [expr {[dict exists $grid $column,$band] ? [dict get $grid $column,$band] : 0}]]
  }
  puts $line
}

# REACH
# The distance that a fix must cover: from points every 5 um along every row
# to the nearest group, taken at its tie cell.
set step [expr {5 * $dbu}]
set samples 0
set total 0.0
set worst 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set nearest Inf
    foreach tie $ties {
      lassign $tie tie_x tie_y
      set nearest [expr {min($nearest, abs($x - $tie_x) + abs($y - $tie_y))}]
    }
    incr samples
    set total [expr {$total + $nearest}]
    set worst [expr {max($worst, $nearest)}]
  }
}
if {$samples && [llength $ties]} {
  puts [format "  nearest group along the rows: mean %.1f um, worst %.1f um (Manhattan, %d points)" \
    [expr {$total / $samples / $dbu}] [expr {$worst / $dbu}] $samples]
}

# USED SPARES IN LOGIC
# A listed spare must be in the layout and drive at least one pin.
if {$used_list ne ""} {
  check [expr {[llength $absent] == 0}] "every used spare in [$block getName] ([llength $absent] absent)"
  foreach name [lrange $absent 0 4] {
    puts "  $name"
  }
  set open {}
  foreach inst $used {
    set drives 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      incr drives [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$drives == 0} {
      lappend open [$inst getName]
    }
  }
  check [expr {[llength $open] == 0}] "every used spare drives logic ([llength $open] open)"
  foreach name [lrange $open 0 4] {
    puts "  $name"
  }
}

# PLACEMENT
set unplaced {}
foreach inst $spares {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
check [expr {[llength $unplaced] == 0}] "every spare placed ([llength $unplaced] unplaced)"
foreach name [lrange $unplaced 0 4] {
  puts "  $name"
}

# TIED INPUTS
# Every input must sit on a net whose only driver is a spare tie cell.
set untied {}
foreach inst $unused {
  if {[is_tie $inst]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend untied "$pin is open"
      continue
    }
    set drivers 0
    set tied [expr {[llength [$net getBTerms]] == 0}]
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] ni {OUTPUT INOUT}} continue
      incr drivers
      set driver [$other getInst]
      if {![is_tie $driver] || ![string match spare_* [$driver getName]]} {
        set tied 0
      }
    }
    if {$drivers == 0} {
      set tied 0
    }
    if {!$tied} {
      lappend untied "$pin on [$net getName]"
    }
  }
}
check [expr {[llength $untied] == 0}] "every spare input tied by a spare tie cell ([llength $untied] untied)"
foreach line [lrange $untied 0 4] {
  puts "  $line"
}

# OPEN OUTPUTS
set loaded {}
foreach inst $unused {
  if {[is_tie $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$others > 0} {
      lappend loaded "[$inst getName]/[[$iterm getMTerm] getName] drives $others pins on [$net getName]"
    }
  }
}
check [expr {[llength $loaded] == 0}] "every spare output open ([llength $loaded] loaded)"
foreach line [lrange $loaded 0 4] {
  puts "  $line"
}

# FLOPS FREE FOR THE TREE
if {$from_def} {
  puts "note: a DEF holds no dont_touch, so the spare flops were not checked for it"
} else {
  set held {}
  foreach inst $unused {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
      lappend held [$inst getName]
    }
  }
  check [expr {[llength $held] == 0}] "no spare flop dont_touch ([llength $held] held)"
  foreach name [lrange $held 0 4] {
    puts "  $name"
  }
}

puts "check_spares [$block getName]: $failures failed"
if {$failures > 0} {
  exit 1
}
