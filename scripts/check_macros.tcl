#!/usr/bin/env tclsh

if {[llength $argv] != 4} {
  puts "usage: check_macros.tcl FROZEN.def ECO.def LEVEL MACRO_COUNT"
  exit 1
}
lassign $argv frozen_def eco_def level expected

proc fail {message} {
  global level
  puts "FAIL $level: $message"
  exit 1
}

if {![string is integer -strict $expected] || $expected < 1} {
  fail "macro count $expected is not a positive number"
}

# MACRO PLACEMENT
# Hardened partitions and SRAMs, each with its master, placement status,
# location and orientation, read from the COMPONENTS section of a DEF.
set macro_pattern {^(sf_bank|fakeram\S*)$}

proc read_macros {file} {
  global macro_pattern
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  set count -1
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> count]} break
  }
  if {$count < 0} {
    close $handle
    fail "no COMPONENTS section in $file"
  }

  # One statement per component, from its dash to its semicolon.
  set macros [dict create]
  set statements 0
  set statement ""
  set ended 0
  while {[gets $handle line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} {
      set ended 1
      break
    }
    append statement " " $line
    if {![string match "*;" [string trimright $line]]} continue
    set statement [string trim $statement]
    incr statements
    if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} {
      close $handle
      fail "unparsed component in $file: [string range $statement 0 80]"
    }
    if {[regexp $macro_pattern $master]} {
      if {![regexp {\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> status x y orient]} {
        close $handle
        fail "macro $name in $file is not placed"
      }
      dict set macros $name [list $master $status $x $y $orient]
    }
    set statement ""
  }
  close $handle
  if {!$ended} {
    fail "COMPONENTS section of $file does not end"
  }
  if {$statements != $count} {
    fail "$file declares $count components and holds $statements"
  }
  return $macros
}

set frozen [read_macros $frozen_def]
set eco [read_macros $eco_def]

foreach {label macros} [list frozen $frozen ECO $eco] {
  if {[dict size $macros] != $expected} {
    fail "$label layout holds [dict size $macros] macros, expected $expected"
  }
}

set changed {}
dict for {name placement} $frozen {
  if {![dict exists $eco $name]} {
    lappend changed "$name missing from the ECO layout"
    continue
  }
  set eco_placement [dict get $eco $name]
  if {$eco_placement ne $placement} {
    lappend changed "$name $placement became $eco_placement"
  }
}
dict for {name placement} $eco {
  if {![dict exists $frozen $name]} {
    lappend changed "$name added in the ECO layout"
  }
}

if {[llength $changed]} {
  foreach line $changed {
    puts "  $line"
  }
  fail "[llength $changed] of $expected macros differ between [file tail $frozen_def] and [file tail $eco_def]"
}
puts "PASS $level: $expected macros at the same location and orientation in both layouts"
