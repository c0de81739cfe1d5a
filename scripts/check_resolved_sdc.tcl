#!/usr/bin/env tclsh
# Fails unless a written SDC creates each named clock and reads nothing from outside itself.
# usage: check_resolved_sdc.tcl FILE CLOCK...

set clocks [lassign $argv sdc]
set name [file tail $sdc]
if {$sdc eq "" || ![llength $clocks]} {
  puts "FAIL: usage check_resolved_sdc.tcl FILE CLOCK..."
  exit 1
}
if {![file isfile $sdc] || ![file readable $sdc]} {
  puts "FAIL $name: missing file $sdc"
  exit 1
}

set handle [open $sdc]
set lines [split [read $handle] "\n"]
close $handle

# Commands are joined across continued lines.
set commands {}
set command ""
foreach line $lines {
  append command $line
  if {[string index $command end] eq "\\"} {
    set command [string range $command 0 end-1]
    continue
  }
  if {[string trim $command] ne ""} {
    lappend commands $command
  }
  set command ""
}

set faults {}
set created {}
foreach command $commands {
  if {[regexp {(^|[\[;\{])\s*source\s} $command]} {
    lappend faults "sources a file: [string range $command 0 79]"
  }
  if {[regexp {getenv|env\(} $command]} {
    lappend faults "reads the environment: [string range $command 0 79]"
  }
  if {[regexp {^\s*create_clock\s.*-name\s+\{?([^\s\}]+)\}?} $command -> clock]} {
    lappend created $clock
  }
}
foreach clock $clocks {
  if {$clock ni $created} {
    lappend faults "no create_clock for $clock"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAIL $name: $fault"
  }
  exit 1
}
puts "PASS $name: [llength $commands] commands, clocks [lsort $created]"
