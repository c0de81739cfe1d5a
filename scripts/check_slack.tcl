#!/usr/bin/env tclsh
# Fails on negative slack in a level's summary report unless signoff/pending lists it.
# usage: check_slack.tcl SUMMARY.rpt LEVEL [PENDING]

lassign $argv summary level pending
if {$pending eq ""} {
  set pending signoff/pending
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

# LISTED MISSES
set listed {}
if {[file readable $pending]} {
  set handle [open $pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $handle
}

set failures 0
# Placement reports setup as wns_ps, the extracted timing as setup_wns_ps.
if {![dict exists $figures wns_ps] && [dict exists $figures setup_wns_ps]} {
  dict set figures wns_ps [dict get $figures setup_wns_ps]
}
set stage [join [lrange [split [file tail $summary] .] 0 end-2] _]
regsub {^[0-9]+_([0-9]+_)?} $stage {} stage
foreach {figure key} {wns_ps setup_slack hold_wns_ps hold_slack} {
  if {![dict exists $figures $figure]} {
    puts "FAIL $level: $summary has no $figure"
    incr failures
    continue
  }
  set value [dict get $figures $figure]
  set row ${level}_${stage}_$key
  if {$value >= 0} {
    puts "PASS $level $figure $value"
  } elseif {$row in $listed} {
    puts "OPEN $level $figure $value (listed as $row)"
  } else {
    puts "FAIL $level $figure $value, not listed in $pending"
    incr failures
  }
}
exit [expr {$failures > 0}]
