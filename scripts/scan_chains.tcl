#!/usr/bin/env tclsh

set usage "usage: scan_chains.tcl -top MODULE -clocks PORT,... -table FILE NETLIST ..."

set top ""
set clocks {}
set table ""
set netlists {}
while {[llength $argv]} {
  set argv [lassign $argv word]
  switch -- $word {
    -top    { set argv [lassign $argv top] }
    -clocks { set argv [lassign $argv clocks]
              set clocks [split $clocks ,] }
    -table  { set argv [lassign $argv table] }
    default { lappend netlists $word }
  }
}
if {$top eq "" || $table eq "" || [llength $clocks] == 0 || [llength $netlists] == 0} {
  puts $usage
  exit 1
}

proc fail {message} {
  puts "scan chains: ERROR $message"
  exit 1
}

# Spares of the top in the used list are logic and join the chains as any
# scan flop does.
source [file join [file dirname [info script]] used_spares.tcl]
if {[catch {read_used_spares} listed]} {
  fail $listed
}
lassign $listed used_list used_names

# CELL CLASSES
# ASAP7 cells drive Y, QN, Q, GCLK, CON, SN, H or L, and the SRAM macros rd_out.
set cell_outputs {Y QN Q GCLK CON SN H L rd_out}
set scan_flop {^SDFH}
set repeater {^(BUF|HB|INV|CKINV|CKBUF)}
set inverter {^(INV|CKINV)}
set clock_gate {^ICG}
set other_storage {^(DFF|SDFL|DHL|DLL)}
set physical {^(FILLER|TAPCELL|DECAP)}

# NETLIST READING
# Every module is kept as its ports, bus ranges, instances with their pin
# connections split into bits, and assign pairs.
set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[0-9]+|[\[\]:.(){},=]}

proc bit_list {module tokens index_name} {
  upvar $index_name index
  global ranges
  set token [lindex $tokens $index]
  if {$token eq "\{"} {
    incr index
    set bits {}
    while {[lindex $tokens $index] ne "\}"} {
      lappend bits {*}[bit_list $module $tokens index]
      if {[lindex $tokens $index] eq ","} {
        incr index
      }
      if {$index >= [llength $tokens]} {
        fail "unclosed concatenation in $module"
      }
    }
    incr index
    return $bits
  }
  if {$token eq ")"} {
    return {}
  }
  incr index
  if {[regexp {^([0-9]+)'} $token -> width]} {
    return [lrepeat $width CONST]
  }
  if {[lindex $tokens $index] eq "\["} {
    set high [lindex $tokens [expr {$index + 1}]]
    if {[lindex $tokens [expr {$index + 2}]] eq ":"} {
      set low [lindex $tokens [expr {$index + 3}]]
      incr index 5
    } else {
      set low $high
      incr index 3
    }
  } elseif {[info exists ranges($module,$token)]} {
    lassign $ranges($module,$token) high low
  } else {
    return [list $token]
  }
  set bits {}
  set step [expr {$high >= $low ? -1 : 1}]
  for {set bit $high} {1} {incr bit $step} {
    lappend bits "$token\[$bit\]"
    if {$bit == $low} break
  }
  return $bits
}

set modules {}
foreach netlist $netlists {
  if {![file readable $netlist]} {
    fail "no netlist $netlist"
  }
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text {} text

  set module ""
  foreach statement [split $text ";"] {
    set tokens [regexp -all -inline $token_pattern $statement]
    if {[lindex $tokens 0] eq "endmodule"} {
      set module ""
      set tokens [lrange $tokens 1 end]
    }
    if {[llength $tokens] == 0} continue
    set keyword [lindex $tokens 0]

    if {$keyword eq "module"} {
      set module [lindex $tokens 1]
      if {$module in $modules} {
        fail "module $module defined twice"
      }
      lappend modules $module
      set ports($module) {}
      set instances($module) {}
      set assigns($module) {}
      continue
    }
    if {$module eq ""} {
      fail "statement outside a module in $netlist: [string range $statement 0 60]"
    }

    switch -- $keyword {
      input - output - inout - wire {
        set index 1
        set range {}
        if {[lindex $tokens 1] eq "\["} {
          set range [list [lindex $tokens 2] [lindex $tokens 4]]
          set index 6
        }
        foreach name [lrange $tokens $index end] {
          if {$name eq ","} continue
          if {[llength $range]} {
            set ranges($module,$name) $range
          }
          if {$keyword ne "wire"} {
            lappend ports($module) $name $keyword
          }
        }
      }
      assign {
        set index 1
        set left [bit_list $module $tokens index]
        if {[lindex $tokens $index] ne "="} {
          fail "unread assign in $module: [string range $statement 0 60]"
        }
        incr index
        set right [bit_list $module $tokens index]
        if {[llength $left] != [llength $right]} {
          fail "assign of unequal widths in $module: [string range $statement 0 60]"
        }
        foreach a $left b $right {
          lappend assigns($module) $a $b
        }
      }
      default {
        if {[regexp $physical $keyword]} continue
        lassign $tokens master name open
        if {$open ne "("} {
          fail "unread statement in $module: [string range $statement 0 60]"
        }
        set index 3
        set connections {}
        while {[lindex $tokens $index] eq "."} {
          set pin [lindex $tokens [expr {$index + 1}]]
          if {[lindex $tokens [expr {$index + 2}]] ne "("} {
            fail "unread pin $pin of $name in $module"
          }
          set index [expr {$index + 3}]
          lappend connections $pin [bit_list $module $tokens index]
          if {[lindex $tokens $index] ne ")"} {
            fail "unread connection of $name.$pin in $module"
          }
          incr index
          if {[lindex $tokens $index] eq ","} {
            incr index
          }
        }
        if {[lindex $tokens $index] ne ")"} {
          fail "unread instance $name in $module"
        }
        lappend instances($module) $name $master $connections
      }
    }
  }
}
if {$top ni $modules} {
  fail "module $top is in none of $netlists"
}

# CONNECTIVITY
# Nets joined by assign become one net, named by its root.
proc root {module net} {
  global alias
  set path {}
  while {[info exists alias($module,$net)]} {
    lappend path $net
    set net $alias($module,$net)
  }
  foreach step $path {
    set alias($module,$step) $net
  }
  return $net
}

proc port_bits {module port} {
  set index 0
  bit_list $module [list $port] index
}

# A bus pin of a cell from outside the netlists counts down to bit 0.
proc pin_bits {master pin width} {
  global ranges
  if {[info exists ranges($master,$pin)]} {
    set index 0
    return [bit_list $master [list $pin] index]
  }
  if {$width == 1} {
    return [list $pin]
  }
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$pin\[$bit\]"
  }
  return $names
}

# Pin direction: a leaf cell by its pin name, a module of the netlist by its port.
proc pin_is_output {master pin} {
  global cell_outputs ports
  if {[info exists ports($master)]} {
    return [expr {[dict exists $ports($master) $pin] && [dict get $ports($master) $pin] eq "output"}]
  }
  return [expr {$pin in $cell_outputs}]
}

proc connect_module {module} {
  global instances assigns ports ranges alias loads driver master_of pin_net port_of connected
  if {[info exists connected($module)]} return
  set connected($module) 1

  foreach {a b} $assigns($module) {
    if {$a eq "CONST" || $b eq "CONST"} continue
    set a [root $module $a]
    set b [root $module $b]
    if {$a ne $b} {
      set alias($module,$a) $b
    }
  }

  dict for {port direction} $ports($module) {
    foreach bit [port_bits $module $port] {
      lappend port_of($module,[root $module $bit]) $bit $direction
    }
  }

  foreach {name master connections} $instances($module) {
    set master_of($module,$name) $master
    dict for {pin bits} $connections {
      set names [pin_bits $master $pin [llength $bits]]
      if {[llength $names] != [llength $bits]} {
        fail "$module/$name pin $pin: [llength $bits] bits for [llength $names]"
      }
      set output [pin_is_output $master $pin]
      foreach pin_bit $names net $bits {
        if {$net eq "CONST"} continue
        set net [root $module $net]
        set pin_net($module,$name,$pin_bit) $net
        if {$output} {
          set driver($module,$net) [list $name $pin_bit]
        } else {
          lappend loads($module,$net) $name $pin_bit
        }
      }
    }
  }
}

proc net_at {module instance pin} {
  global pin_net
  if {![info exists pin_net($module,$instance,$pin)]} {
    return ""
  }
  return $pin_net($module,$instance,$pin)
}

# CLOCK DOMAINS
# A clock pin is traced back through repeaters and clock gates to an input port.
proc clock_port {module net} {
  global driver master_of port_of repeater clock_gate clock_memo
  set start $net
  if {[info exists clock_memo($module,$start)]} {
    return $clock_memo($module,$start)
  }
  set found "unclocked"
  while {$net ne ""} {
    if {[info exists port_of($module,$net)]} {
      set found [regsub {\[.*$} [lindex $port_of($module,$net) 0] {}]
      break
    }
    if {![info exists driver($module,$net)]} break
    lassign $driver($module,$net) cell pin
    set master $master_of($module,$cell)
    if {[regexp $repeater $master]} {
      set net [net_at $module $cell A]
    } elseif {[regexp $clock_gate $master]} {
      set net [net_at $module $cell CLK]
    } else {
      set found "$master $cell"
      break
    }
  }
  set clock_memo($module,$start) $found
  return $found
}

# CHAIN TRACING
# The next scan stages after a net: SI pins, scan_in pins of a traced module
# and scan_out ports, reached through buffers and inverters. Other loads are
# functional and are passed over.
proc next_stages {module net} {
  global loads master_of port_of chains_of scan_flop repeater inverter
  set found {}
  set queue [list $net 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[info exists port_of($module,$net)]} {
      foreach {bit direction} $port_of($module,$net) {
        if {$direction eq "output" && [regexp {^scan_out\[([0-9]+)\]$} $bit -> index]} {
          lappend found [list port $index $parity]
        }
      }
    }
    if {![info exists loads($module,$net)]} continue
    foreach {cell pin} $loads($module,$net) {
      set master $master_of($module,$cell)
      if {[regexp $scan_flop $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $cell $parity]
        }
      } elseif {[info exists chains_of($master)]} {
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          lappend found [list block $cell $index $parity]
        }
      } elseif {[regexp $repeater $master] && $pin eq "A"} {
        set output [net_at $module $cell Y]
        if {$output ne ""} {
          lappend queue $output [expr {$parity ^ [regexp $inverter $master]}]
        }
      }
    }
  }
  return $found
}

proc describe {stage} {
  switch -- [lindex $stage 0] {
    flop  { return [lindex $stage 1] }
    block { return "[lindex $stage 1]/scan_in\[[lindex $stage 2]\]" }
    port  { return "scan_out\[[lindex $stage 1]\]" }
  }
}

# Returns, for each chain, {length inversions clock_port parts}, where parts
# lists the scan flops of each traced module instance on the chain.
proc trace_module {module} {
  global chains_of instances ports master_of modules scan_flop other_storage
  if {[info exists chains_of($module)]} {
    return $chains_of($module)
  }
  foreach {name master connections} $instances($module) {
    if {$master in $modules} {
      trace_module $master
    }
  }
  connect_module $module
  if {![dict exists $ports($module) scan_in] || ![dict exists $ports($module) scan_out]} {
    fail "$module has no scan_in and scan_out ports"
  }
  set inputs [port_bits $module scan_in]
  set outputs [port_bits $module scan_out]
  if {[llength $inputs] != [llength $outputs]} {
    fail "$module has [llength $inputs] scan inputs and [llength $outputs] scan outputs"
  }

  set on_chain {}
  set chains {}
  foreach bit [lsort -dictionary $inputs] {
    regexp {\[([0-9]+)\]} $bit -> chain
    if {$chain != [llength $chains]} {
      fail "scan ports of $module do not count up from 0"
    }
    set net [root $module $bit]
    set length 0
    set inversions 0
    set clock_ports {}
    set parts [dict create $module 0]
    set last $bit
    while 1 {
      set stages [next_stages $module $net]
      if {[llength $stages] == 0} {
        fail "$module chain $chain is broken after $last"
      }
      if {[llength $stages] > 1} {
        fail "$module chain $chain forks after $last into [join [lmap stage $stages {describe $stage}] {, }]"
      }
      set stage [lindex $stages 0]
      switch -- [lindex $stage 0] {
        port {
          lassign $stage kind index parity
          if {$index != $chain} {
            fail "$module chain $chain ends at scan_out\[$index\]"
          }
          incr inversions $parity
          break
        }
        flop {
          lassign $stage kind cell parity
          if {[dict exists $on_chain $cell]} {
            fail "$module chain $chain meets $cell a second time"
          }
          dict set on_chain $cell $chain
          incr length
          incr inversions [expr {$parity + 1}]
          dict incr parts $module
          dict set clock_ports [clock_port $module [net_at $module $cell CLK]] 1
          set net [net_at $module $cell QN]
          set last $cell
        }
        block {
          lassign $stage kind cell index parity
          set master $master_of($module,$cell)
          set inner [lindex [trace_module $master] $index]
          lassign $inner inner_length inner_inversions inner_clock
          incr length $inner_length
          incr inversions [expr {$parity + $inner_inversions}]
          dict set parts $cell $inner_length
          set clock_net [net_at $module $cell $inner_clock]
          dict set clock_ports [clock_port $module $clock_net] 1
          set net [net_at $module $cell "scan_out\[$index\]"]
          set last "$cell/scan_out\[$index\]"
        }
      }
      if {$net eq ""} {
        fail "$module chain $chain stops at the open output of $last"
      }
    }
    if {$length == 0} {
      fail "$module chain $chain holds no scan flop"
    }
    if {[dict size $clock_ports] != 1} {
      fail "$module chain $chain mixes clocks [dict keys $clock_ports]"
    }
    lappend chains [list $length $inversions [lindex [dict keys $clock_ports] 0] $parts]
  }

  # FLOPS OFF THE CHAINS
  # Spare cells (prefix spare_) stay off the chains and are counted apart.
  global top used_list used_names master_of
  set used [expr {$module eq $top ? $used_names : {}}]
  set scan_flops 0
  set unchained {}
  set storage {}
  set spares 0
  set spare_flops 0
  set used_flops 0
  foreach {name master connections} $instances($module) {
    if {$name in $used} {
      incr used_flops [regexp $scan_flop $master]
    } elseif {[string match spare_* $name]} {
      incr spares
      incr spare_flops [regexp $scan_flop $master]
      if {[dict exists $on_chain $name]} {
        fail "$module chain [dict get $on_chain $name] passes through the spare flop $name"
      }
      continue
    }
    if {[regexp $scan_flop $master]} {
      incr scan_flops
      if {![dict exists $on_chain $name]} {
        lappend unchained $name
      }
    } elseif {[regexp $other_storage $master]} {
      lappend storage $name
    }
  }
  puts "$module: [llength $chains] chains, $scan_flops scan flops in the module itself"
  if {$spares} {
    puts "$module: spares: $spares cells, $spare_flops of them scan flops, off the chains"
  }
  if {$module eq $top && $used_list eq ""} {
    puts "$module: used spares: none listed"
  } elseif {$module eq $top} {
    set absent [lmap name $used {expr {[info exists master_of($module,$name)] ? [continue] : $name}}]
    if {[llength $absent]} {
      fail "$used_list names [llength $absent] spares not in $module: [join [lrange $absent 0 7] { }]"
    }
    puts "$module: used spares: [llength $used] cells from $used_list, $used_flops of them scan flops, taken as logic"
  }
  if {[llength $storage]} {
    puts "$module: [llength $storage] flops without scan, left off the chains: [join [lrange $storage 0 7] { }][expr {[llength $storage] > 8 ? { ...} : {}}]"
  }
  if {[llength $unchained]} {
    fail "$module has [llength $unchained] scan flops on no chain: [join [lrange $unchained 0 7] { }]"
  }
  set chains_of($module) $chains
  return $chains
}

# CHAIN TABLE
# One line a chain for the testbench: chain, scan flops, inversions, clock
# (its place in -clocks) and where its flops are.
set chains [trace_module $top]
set lines {}
set chain 0
foreach entry $chains {
  lassign $entry length inversions clock parts
  set domain [lsearch -exact $clocks $clock]
  if {$domain < 0} {
    fail "$top chain $chain is clocked from $clock, not from [join $clocks { or }]"
  }
  set holders [dict filter $parts value {[1-9]*}]
  if {[dict size $holders] == 1} {
    set where [dict keys $holders]
  } else {
    set where [join [lmap {part count} $holders {string cat $part : $count}] +]
  }
  lappend lines "$chain $length $inversions $domain $where"
  incr chain
}
set handle [open $table w]
puts $handle [join $lines "\n"]
close $handle
puts "scan chains: $chain chains of $top written to $table"
