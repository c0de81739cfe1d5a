# SPARE CELLS
# Groups of spare gates for later metal-only changes, on a regular grid over
# the free rows. Every group has its own tie-low cell on all of its inputs,
# the flop's clock, data, scan input and scan enable included, and leaves its
# outputs open. The flop is not held, so the repairs size it for area, and
# they took an SDFHx2 in LVT down to SDFHx1 in RVT. It goes in as that size.
set spare_masters {
  inv   INVx2_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  nand2 NAND2x2_ASAP7_75t_L
  nor2  NOR2x2_ASAP7_75t_L
  tie   TIELOx1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_R
}

proc spare_boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# A group goes in only where its whole footprint lies on one row piece and
# clear of every keep-out.
proc spare_footprint {rows row_height keepouts x y width} {
  set first [lindex [dict keys $rows] 0]
  set row_y [expr {$first + int(floor(double($y - $first) / $row_height)) * $row_height}]
  if {![dict exists $rows $row_y]} {
    return ""
  }
  set x0 [expr {$x - $width / 2}]
  set x1 [expr {$x0 + $width}]
  foreach piece [dict get $rows $row_y] {
    lassign $piece row_x0 row_x1 site orient
    set start [expr {$row_x0 + int(ceil(double($x0 - $row_x0) / $site)) * $site}]
    if {$start < $row_x0 || $start + $width > $row_x1} continue
    set box [list $start $row_y [expr {$start + $width}] [expr {$row_y + $row_height}]]
    foreach keepout $keepouts {
      if {[spare_boxes_overlap $box $keepout]} {
        return ""
      }
    }
    return [list $start $row_y $orient]
  }
  return ""
}

proc spare_grid {rows row_height keepouts core width columns bands} {
  set sites {}
  for {set band 0} {$band < $bands} {incr band} {
    set y [expr {[$core yMin] + round(($band + 0.5) * [$core dy] / $bands)}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
      set site [spare_footprint $rows $row_height $keepouts $x $y $width]
      if {$site ne ""} {
        lappend sites [list $column $band {*}$site]
      }
    }
  }
  return $sites
}

# share: spare cells over the level's standard cells (0.01 for 1%).
# halo: um kept clear around every macro or partition, as the floorplan's.
proc insert_spares {share halo} {
  global spare_masters dont_use
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # MASTERS
  set width 0
  dict for {kind name} $spare_masters {
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        error "spare $kind master $name is excluded by $pattern"
      }
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spare $kind master $name is not in the library"
    }
    dict set masters $kind $master
    incr width [$master getWidth]
  }

  # GROUP COUNT
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      incr cells
    }
  }
  set wanted [expr {max(1, round($share * $cells / [dict size $spare_masters]))}]

  # FREE ROWS
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [$box dy]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  if {![dict size $rows]} {
    error "spares: the block has no rows"
  }
  set rows [lsort -integer -stride 2 -index 0 $rows]

  set margin [expr {round($halo * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Fences belong to their own cells, which the legalizer keeps apart.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # GRID
  # Every grid of about the core's aspect is tried, up to four times the
  # groups wanted, and the one whose points on free rows come nearest to that
  # number is kept. Points that fall on a macro or a keep-out are dropped, so
  # the groups keep one density over the free rows.
  set core [$block getCoreArea]
  set aspect [expr {double([$core dx]) / [$core dy]}]
  set sites {}
  for {set bands 1} {$bands <= 4 * $wanted} {incr bands} {
    set low [expr {max(1, int(floor(0.75 * $bands * $aspect)))}]
    set high [expr {max(1, int(ceil(1.33 * $bands * $aspect)))}]
    if {$low * $bands > 4 * $wanted} break
    for {set columns $low} {$columns <= $high} {incr columns} {
      set found [spare_grid $rows $row_height $keepouts $core $width $columns $bands]
      if {![llength $sites] || abs([llength $found] - $wanted) < abs([llength $sites] - $wanted)} {
        set sites $found
        set grid ${columns}x$bands
      }
    }
  }
  if {![llength $sites]} {
    error "spares: no free row holds a group of [expr {double($width) / $dbu}] um"
  }

  # GROUPS
  # The combinational cells and the tie nets are held against the repairs,
  # each net once all its pins are on it. The flops are not held, since a
  # dont_touch flop stops the clock tree builder.
  set counts {}
  foreach site $sites {
    lassign $site column band x y orient
    set prefix spare_${column}_${band}
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    dict for {kind master} $masters {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT" || $kind eq "tie"} {
          $iterm connect $tie_net
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      dict incr counts $kind
    }
    $tie_net setDoNotTouch 1
  }
  global_connect

  set area 0.0
  dict for {kind master} $masters {
    set area [expr {$area + [dict get $counts $kind] * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "spares: %d groups on a %s grid, %d cells (%.2f%% of %d), %.1f um2: %s" \
    [llength $sites] $grid $total [expr {100.0 * $total / $cells}] $cells $area \
    [join [lmap {kind count} $counts {string cat $kind " " $count}] ", "]]
  return $total
}
