# PIN FACE BLOCKAGES
# The rows in front of each macro's pin edge are kept below full density during
# global placement, so that the pins' escapes on M4 find room beside the cells.
# The blockages go again before legalization, which refuses the fixed taps and
# endcaps under them.
proc pin_face {inst} {
  set macro_box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set centre [expr {([$macro_box xMin] + [$macro_box xMax]) / 2.0}]
  expr {$mean < $centre ? "west" : "east"}
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_face_blockages {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[pin_face $inst] eq "west"} {
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x0 [expr {$x1 - $pin_face_depth}]
  } else {
    set x0 [expr {double([$box xMax]) / $dbu}]
    set x1 [expr {$x0 + $pin_face_depth}]
  }
  lappend pin_face_blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $pin_face_density]
}

proc after_global_placement {} {
  foreach blockage $::pin_face_blockages {
    odb::dbBlockage_destroy $blockage
  }
}
