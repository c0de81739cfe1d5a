#!/usr/bin/env tclsh
# Fails when the static drop of a partition and of the top together exceed the
# limit on any rail. Each level's drop is read from its sign-off report.
# usage: check_ir_sum.tcl PARTITION_REPORT.json TOP_REPORT.json LIMIT_PCT
package require json

if {[llength $argv] != 3} {
  puts "usage: check_ir_sum.tcl PARTITION_REPORT.json TOP_REPORT.json LIMIT_PCT"
  exit 1
}
lassign $argv partition_report top_report limit

# DROP BY RAIL
proc rail_drops {file} {
  if {![file readable $file]} {
    puts "FAIL: no sign-off report $file"
    exit 1
  }
  set handle [open $file]
  set report [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $report checks ir items]} {
    puts "FAIL: $file has no IR drop items"
    exit 1
  }
  set drops {}
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(\S+)$} $name -> rail]} continue
    if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent]} {
      puts "FAIL: unreadable drop in $file: [dict get $item text]"
      exit 1
    }
    dict set drops $rail $percent
  }
  if {![dict size $drops]} {
    puts "FAIL: $file gives no drop for any rail"
    exit 1
  }
  return $drops
}

set partition [rail_drops $partition_report]
set top [rail_drops $top_report]

# SUM
set failed 0
foreach rail [lsort [dict keys $top]] {
  if {![dict exists $partition $rail]} {
    puts "FAIL: the partition report has no drop on $rail"
    set failed 1
    continue
  }
  set sum [expr {[dict get $partition $rail] + [dict get $top $rail]}]
  set verdict [expr {$sum <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s %s: partition %.3f%% + top %.3f%% = %.3f%% (limit %s%%)" \
    $verdict $rail [dict get $partition $rail] [dict get $top $rail] $sum $limit]
}
exit $failed
