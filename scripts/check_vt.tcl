#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
  puts "usage: check_vt.tcl NETLIST.v|LAYOUT.def LEVEL SLVT_LIMIT_PERCENT"
  exit 1
}
lassign $argv input level limit

proc fail {message} {
  global level
  puts "FAIL $level: $message"
  exit 1
}

if {![string is double -strict $limit]} {
  fail "limit $limit is not a number"
}
if {![file readable $input]} {
  fail "cannot read $input"
}

# CELL CLASSES
# Fill, tap and decap cells have no logic and are left out of the share.
# Hardened partitions and SRAM macros are reported apart.
set macro_patterns {fakeram* sf_bank}
set physical_pattern {^(FILLER|TAPCELL|DECAP)}
set cell_pattern {_ASAP7_75t_(SL|L|R)$}

set flavour_count [dict create SL 0 L 0 R 0]
set physical_count 0
set macro_count [dict create]
set unknown [dict create]

proc is_macro {master} {
  global macro_patterns
  foreach pattern $macro_patterns {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Classify one instance master, times the number of its instances.
proc add_master {master count} {
  global flavour_count physical_count macro_count unknown physical_pattern cell_pattern
  if {[is_macro $master]} {
    dict incr macro_count $master $count
  } elseif {[regexp $cell_pattern $master -> flavour]} {
    if {[regexp $physical_pattern $master]} {
      incr physical_count $count
    } else {
      dict incr flavour_count $flavour $count
    }
  } else {
    dict incr unknown $master $count
  }
}

# DEF
# Every component line must be read, and their number must match the
# COMPONENTS header.
proc read_def {path} {
  set handle [open $path]
  set declared -1
  set found 0
  set inside 0
  set done 0
  set masters [dict create]
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set done 1
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict incr masters $master
      incr found
    } elseif {![regexp {^\s*(\+|;|$)} $line]} {
      close $handle
      fail "unreadable component line in $path: $line"
    }
  }
  close $handle
  if {$declared < 0 || !$done} {
    fail "no complete COMPONENTS section in $path"
  }
  if {$found != $declared} {
    fail "$path declares $declared components and lists $found"
  }
  dict for {master count} $masters {
    add_master $master $count
  }
}

# VERILOG
# A structural netlist is read statement by statement. Every statement is a
# declaration, an assign or an instance, and anything else fails the check.
# Modules defined in the file are counted once for each instance of them.
proc read_verilog {path top} {
  set handle [open $path]
  set text [read $handle]
  close $handle

  # Escaped names can hold any character, so they go before the comments.
  regsub -all {\\\S+} $text { escaped_name } text
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {//[^\n]*} $text {} text
  regsub -all {\(\*.*?\*\)} $text { } text
  regsub -all -line {^\s*`.*$} $text {} text
  regsub -all {\mendmodule\M} $text {;endmodule;} text

  set keywords {input output inout wire reg tri wand wor supply0 supply1 assign parameter localparam defparam}
  set modules [dict create]
  set current ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+([A-Za-z_][A-Za-z0-9_$]*)} $statement -> name]} {
      set current $name
      dict set modules $name [dict create]
      continue
    }
    if {$statement eq "endmodule"} {
      set current ""
      continue
    }
    if {$current eq ""} {
      fail "statement outside a module in $path: [string range $statement 0 80]"
    }
    set first [lindex [regexp -inline {^[A-Za-z_][A-Za-z0-9_$]*} $statement] 0]
    if {$first in $keywords} {
      continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s*(?:#\s*\(.*?\)\s*)?(?:escaped_name|[A-Za-z_][A-Za-z0-9_$]*)\s*(?:\[[^\]]*\]\s*)?\(} $statement -> master]} {
      dict set modules $current $master [expr {[dict exists $modules $current $master] ? [dict get $modules $current $master] + 1 : 1}]
      continue
    }
    fail "unreadable statement in $path: [string range $statement 0 80]"
  }

  if {![dict exists $modules $top]} {
    fail "$path defines no module $top"
  }
  count_module $modules $top 1 {}
}

proc count_module {modules name times path} {
  if {$name in $path} {
    fail "module $name instantiates itself"
  }
  dict for {master count} [dict get $modules $name] {
    if {![is_macro $master] && [dict exists $modules $master]} {
      count_module $modules $master [expr {$times * $count}] [concat $path $name]
    } else {
      add_master $master [expr {$times * $count}]
    }
  }
}

# READ
switch -glob -- $input {
  *.def    { read_def $input }
  *.v      { read_verilog $input $level }
  *.v.gz   { fail "compressed netlists are not read: $input" }
  default  { fail "$input is neither a DEF (.def) nor a Verilog netlist (.v)" }
}

if {[dict size $unknown] > 0} {
  fail "cells of no known class: [dict keys $unknown]"
}

# SHARES
set cells [tcl::mathop::+ {*}[dict values $flavour_count]]
if {$cells == 0} {
  fail "no standard cells in $input"
}

puts "$level: $input"
puts [format "  %-6s %8s %7s" flavour cells share]
foreach {flavour label} {SL SLVT L LVT R RVT} {
  set count [dict get $flavour_count $flavour]
  puts [format "  %-6s %8d %6.1f%%" $label $count [expr {100.0 * $count / $cells}]]
}
puts [format "  %-6s %8d" total $cells]
puts "  fill, tap and decap cells, not counted: $physical_count"
if {[dict size $macro_count] > 0} {
  set listing {}
  dict for {master count} $macro_count {
    lappend listing "$master $count"
  }
  puts "  macros and partitions, not counted: [join $listing {, }]"
}

set share [expr {100.0 * [dict get $flavour_count SL] / $cells}]
if {$share > $limit} {
  puts [format "FAIL %s: SLVT %.1f%% of %d cells, over the limit of %s%%" $level $share $cells $limit]
  exit 1
}
puts [format "PASS %s: SLVT %.1f%% of %d cells, limit %s%%" $level $share $cells $limit]
