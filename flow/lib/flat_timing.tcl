set started [clock milliseconds]
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set mode $::env(FLAT_MODE)
set timing_corner [string toupper $::env(FLAT_CORNER)]
set name $::env(FLAT_NAME)
set dir $::env(FLAT_REPORTS)
set partition_spefs $::env(FLAT_PARTITION_SPEFS)     ;# instance and SPEF, in pairs
set summary_file $dir/$name.summary.rpt
file mkdir $dir
file delete -force $summary_file

proc fail {message} {
  puts "FLAT FAIL $::name: $message"
  exit 1
}

proc elapsed {} {
  format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# INPUTS
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_SDC)]
foreach {instance spef} $partition_spefs {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    fail "missing input $file"
  }
}

# LIBERTY
# One corner a session: with two loaded, the clock latencies mix them. The
# SRAMs have a typical view only, which the constraints derate.
set platform $::env(PLATFORM_DIR)
foreach vt {RVT LVT SLVT} {
  foreach file {AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file $vt $timing_corner]
  }
}
foreach macro $::env(FLAT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $top

# Fillers and taps have no timing view and no connection, so they link as
# empty boxes. Any other instance without a library cell or module fails.
set unlinked {}
set copies {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    if {[get_property $instance ref_name] eq $partition} {
      lappend copies [get_full_name $instance]
    }
  } elseif {[get_property $instance liberty_cell] in {"" NULL} && [llength [get_pins -quiet -of_objects $instance]]} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] unlinked instances: [lrange $unlinked 0 9]"
}
if {![llength $copies]} {
  fail "no instance of $partition in $top"
}
if {[lsort $copies] ne [lsort [dict keys $partition_spefs]]} {
  fail "instances of $partition are [lsort $copies], parasitics are given for [lsort [dict keys $partition_spefs]]"
}
puts "linked $top with [llength $copies] copies of $partition at [elapsed] s"

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance spef} $partition_spefs {
  read_spef -path $instance $spef
}

# Every driver with a load must have parasitics. Outputs left open (the
# adders' CON pins) have no net in the SPEF and are counted apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set open_outputs 0
set missing [dict create]
set partial [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)$} $line -> pin_name] && $section ne ""} {
    set level [lindex [split $pin_name /] 0]
    if {$level ni $copies} {
      set level $top
    }
    set pin [get_pins $pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if {$section eq "unannotated" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] <= 1)} {
      incr open_outputs
    } elseif {$section eq "unannotated"} {
      dict lappend missing $level $pin_name
    } else {
      dict lappend partial $level $pin_name
    }
  } elseif {[string trim $line] ne ""} {
    fail "unread line of the annotation report: $line"
  }
}
set annotation_report [open $dir/$name.annotation.rpt w]
puts $annotation_report $annotation
close $annotation_report
puts "parasitics read at [elapsed] s, $open_outputs open outputs without a net"
foreach level [lsort -unique [concat [dict keys $missing] [dict keys $partial]]] {
  set unannotated [expr {[dict exists $missing $level] ? [llength [dict get $missing $level]] : 0}]
  set incomplete [expr {[dict exists $partial $level] ? [llength [dict get $partial $level]] : 0}]
  puts "$level: $unannotated loaded drivers without parasitics, $incomplete in part"
}
if {[dict size $missing] || [dict size $partial]} {
  fail "parasitics missing in [lsort -unique [concat [dict keys $missing] [dict keys $partial]]]"
}

# CONSTRAINTS
# Read after the parasitics, so that the port budgets refer to the register
# nearest the clock's routed mean arrival.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# REPORTS
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $dir/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $dir/$name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.electrical.rpt
report_clock_skew -digits 1 > $dir/$name.skew.rpt
report_clock_skew -hold -digits 1 >> $dir/$name.skew.rpt
report_clock_latency -digits 1 > $dir/$name.latency.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach {side check} {max setup min hold} {
  set path [lindex [sta::find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path ne ""} {
    puts [format "worst %s: %.1f ps from %s to %s" $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Clock arrival at each level's registers and SRAMs, derates included
set latency [open $dir/$name.latency.rpt a]
puts $latency [format "\n%-6s %-12s %8s %8s %8s" clock level pins min_ps max_ps]
foreach clock [all_clocks] {
  set spread [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $copies} {
      set level $top
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[dict exists $spread $level]} {
      lassign [dict get $spread $level] count low high
      dict set spread $level [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
    } else {
      dict set spread $level [list 1 $early $late]
    }
  }
  foreach level [concat $top $copies] {
    if {[dict exists $spread $level]} {
      lassign [dict get $spread $level] count low high
      puts $latency [format "%-6s %-12s %8d %8.1f %8.1f" [get_name $clock] $level $count $low $high]
    }
  }
}
close $latency

# Worst slack of the endpoints at each level, to set beside each level's own
# timing.
set levels [open $dir/$name.levels.rpt w]
puts $levels [format "%-12s %10s %10s" level setup_ps hold_ps]
set top_cells [get_cells -filter "ref_name != $partition" *]
foreach level [concat $top $copies] {
  if {$level eq $top} {
    set ends [concat $top_cells [all_outputs]]
  } else {
    set ends [get_cells $level/*]
  }
  set worst {}
  foreach side {max min} {
    set path [lindex [sta::find_timing_paths -path_delay $side -to $ends -group_path_count 1 -sort_by_slack] 0]
    lappend worst [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
  }
  puts $levels [format "%-12s %10s %10s" $level {*}$worst]
}
close $levels

set summary [open $summary_file.partial w]
puts $summary "setup_wns_ps [sta::worst_slack -max]"
puts $summary "setup_tns_ps [sta::total_negative_slack -max]"
puts $summary "hold_wns_ps [sta::worst_slack -min]"
puts $summary "hold_tns_ps [sta::total_negative_slack -min]"
close $summary
file rename -force $summary_file.partial $summary_file

# SESSION
set peak ""
if {![catch {open /proc/self/status} status]} {
  regexp -line {^VmHWM:\s+(\d+)} [read $status] -> peak
  close $status
}
puts "session $name: [elapsed] s, peak memory [expr {$peak eq "" ? "unknown" : "[expr {$peak / 1024}] MB"}]"
