#!/usr/bin/env tclsh
# Fails where a figure of a summary report lies below its floor.
# usage: check_floor.tcl SUMMARY.rpt LEVEL FIGURE FLOOR [FIGURE FLOOR ...]

set pairs [lassign $argv summary level]
if {![llength $pairs] || [llength $pairs] % 2} {
  puts "FAIL $level: no figure and floor given"
  exit 1
}
if {![file readable $summary]} {
  puts "FAIL $level: no summary report $summary"
  exit 1
}

# READ FIGURES
set figures [dict create]
set handle [open $summary]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    puts "FAIL $level: unreadable line in $summary: $line"
    exit 1
  }
  dict set figures [lindex $line 0] [lindex $line 1]
}
close $handle

# FLOORS
set status 0
foreach {figure floor} $pairs {
  if {![dict exists $figures $figure]} {
    puts "FAIL $level: no $figure in $summary"
    set status 1
    continue
  }
  set value [dict get $figures $figure]
  if {$value < $floor} {
    puts "FAIL $level: $figure $value is below its floor of $floor"
    set status 1
  } else {
    puts "PASS $level: $figure $value, floor $floor"
  }
}
exit $status
