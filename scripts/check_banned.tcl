#!/usr/bin/env tclsh
# Fails when a layout places any cell that the late kit update bans.
# usage: check_banned.tcl LAYOUT.def BANNED_CELLS.txt

if {[llength $argv] != 2} {
  puts "usage: check_banned.tcl LAYOUT.def BANNED_CELLS.txt"
  exit 1
}
lassign $argv layout list_file
foreach file [list $layout $list_file] {
  if {![file readable $file]} {
    puts "FAIL: cannot read $file"
    exit 1
  }
}

# BANNED LIST
set banned {}
set handle [open $list_file]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    dict set banned $name 0
  }
}
close $handle
if {![dict size $banned]} {
  puts "FAIL: $list_file lists no cell"
  exit 1
}

# COMPONENTS
set handle [open $layout]
set declared -1
set seen 0
set in_components 0
while {[gets $handle line] >= 0} {
  if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
    set in_components 1
  } elseif {$in_components && [regexp {^END COMPONENTS} $line]} {
    set in_components 0
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    incr seen
    if {[dict exists $banned $master]} {
      dict incr banned $master
    }
  }
}
close $handle
if {$declared < 0 || $seen != $declared} {
  puts "FAIL: $layout declares $declared components and lists $seen"
  exit 1
}

set placed 0
dict for {name count} $banned {
  if {$count} {
    puts [format "  %-28s %d" $name $count]
    incr placed $count
  }
}
if {$placed} {
  puts "FAIL [file tail $layout]: $placed banned instances of $seen components"
  exit 1
}
puts "PASS [file tail $layout]: no banned cell among $seen components"
