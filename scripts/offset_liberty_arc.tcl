#!/usr/bin/env tclsh
# Copies a Liberty file with every delay or constraint value of one arc moved by an offset.
# usage: offset_liberty_arc.tcl IN.lib OUT.lib PIN TIMING_TYPE OFFSET

lassign $argv source target pin_name timing_type offset
if {$timing_type eq "" || ![string is double -strict $offset]} {
  puts "FAIL: usage offset_liberty_arc.tcl IN.lib OUT.lib PIN TIMING_TYPE OFFSET"
  exit 1
}
set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle

# Finds the timing group of the pin whose type matches, by brace depth.
set depth 0
set pin_depth -1
set timing_start -1
set timing_depth -1
set found {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  set text [string trim $line]
  if {$pin_depth < 0 && $text eq "pin(\"$pin_name\") \{"} {
    set pin_depth $depth
  } elseif {$pin_depth >= 0 && $timing_start < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set timing_start $index
    set timing_depth $depth
  } elseif {$timing_start >= 0 && $text eq "timing_type : $timing_type;"} {
    set found [list $timing_start]
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$timing_start >= 0 && $depth == $timing_depth} {
    if {[llength $found] == 1} {
      lappend found $index
      break
    }
    set timing_start -1
  }
  if {$pin_depth >= 0 && $depth == $pin_depth} {
    break
  }
}
if {[llength $found] != 2} {
  puts "FAIL: no $timing_type arc on pin $pin_name in $source"
  exit 1
}

# Values of delay and constraint tables move, transitions stay.
lassign $found first last
set table ""
set moved 0
for {set index $first} {$index <= $last} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
    set table $group
  }
  if {![regexp {^(cell_rise|cell_fall|rise_constraint|fall_constraint)$} $table]} {
    continue
  }
  if {![regexp {^\s*(values\(\s*)?"} $line]} {
    continue
  }
  set shifted ""
  set position 0
  foreach range [regexp -all -inline -indices -- {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?} $line] {
    lassign $range start end
    append shifted [string range $line $position [expr {$start - 1}]]
    append shifted [format %g [expr {[string range $line $start $end] + $offset}]]
    set position [expr {$end + 1}]
  }
  lset lines $index [append shifted [string range $line $position end]]
  incr moved
}
if {!$moved} {
  puts "FAIL: no table values in the $timing_type arc of $pin_name"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [join $lines "\n"]
close $handle
puts "wrote $target: $timing_type arc of $pin_name moved by $offset on $moved lines"
