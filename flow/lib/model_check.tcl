set variant $::env(MODEL_CHECK_VARIANT)
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set timing_corner [string toupper $::env(FLAT_CORNER)]
set dir $::env(FLAT_REPORTS)
set ports_file $dir/$variant.$mode.[string tolower $timing_corner].ports
file mkdir $dir
file delete -force $ports_file

proc fail {message} {
  puts "MODEL CHECK FAIL $::variant: $message"
  exit 1
}

# FLAT TOP OR MODEL WRAPPER
if {$variant eq "flat"} {
  set ::env(FLAT_NAME) flat.$mode.[string tolower $timing_corner]
  source flow/lib/flat_timing.tcl
} elseif {$variant eq "model"} {
  # INPUTS
  set model_lib $::env(MODEL_CHECK_LIB)
  set netlist $::env(FLAT_TOP_NETLIST)
  foreach file [list $model_lib $netlist $::env(FLAT_SDC)] {
    if {![file isfile $file] || ![file readable $file]} {
      fail "missing input $file"
    }
  }

  # LIBERTY
  # The kit's cells are read for the driving cell that the constraints name.
  set platform $::env(PLATFORM_DIR)
  foreach vt {RVT LVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                  INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file $vt $timing_corner]
    }
  }
  read_liberty $model_lib

  # WRAPPER
  # The ports are declared as in the routed netlist and each joins the pin
  # of the same name.
  set handle [open $netlist]
  set declarations {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] && [regexp {^\s*(wire|assign|[A-Za-z_]\S*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $handle
  if {![llength $declarations]} {
    fail "no port declarations in $netlist"
  }
  set wrapper_name ${top}_model
  set wrapper $dir/$wrapper_name.$mode.[string tolower $timing_corner].v
  set handle [open $wrapper w]
  puts $handle "module $wrapper_name ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $handle "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
  }
  set connections [lmap declaration $declarations {
    set name [lindex $declaration 2]
    format ".%s(%s)" $name $name
  }]
  puts $handle "  $top u_model ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle

  read_verilog $wrapper
  link_design $wrapper_name
  if {[get_property [get_cells u_model] liberty_cell] in {"" NULL}} {
    fail "u_model did not link to the Liberty cell $top"
  }

  # CONSTRAINTS
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
} else {
  fail "unknown variant $variant"
}

# PORT TIMES
# Inputs give the latest and earliest arrival that their checks allow,
# outputs their latest and earliest arrival, all counted from the clock
# edge at the clock port. The budgets' reference pins, which the wrapper
# lacks, move only input arrivals and output required times, so neither is
# used.
proc port_time {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  format %.2f $value
}

set handle [open $ports_file.partial w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set quantities {setup required_max hold required_min}
  } else {
    set quantities {max arrival_max min arrival_min}
  }
  foreach {quantity property} $quantities {
    puts $handle [list $name $quantity [port_time $port ${property}_rise] [port_time $port ${property}_fall]]
  }
}
close $handle
file rename -force $ports_file.partial $ports_file
puts "model check $variant $mode $timing_corner: port times in $ports_file"
