# PLATFORM
set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set vt_tags {RVT R LVT L SLVT SL}

# Kit macros come from the platform. A level with hardened blocks lists
# their abstracts in block_lefs and their timing views in block_libs, a dict
# keyed by corner (SS, FF).
proc read_platform_lefs {macros} {
  global platform vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach {vt tag} $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  if {[info exists ::block_lefs]} {
    foreach lef $::block_lefs {
      read_lef $lef
    }
  }
}

# One corner is read plainly; several are named after their Liberty corner
# (ss, ff) and timed together.
proc read_platform {corners macros} {
  global platform vt_tags
  read_platform_lefs $macros
  set named [expr {[llength $corners] > 1}]
  if {$named} {
    define_corners {*}[string tolower $corners]
  }
  foreach corner $corners {
    set libs {}
    foreach {vt tag} $vt_tags {
      foreach file {AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                    INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $file $vt $corner]
      }
    }
    foreach macro $macros {
      lappend libs $platform/lib/NLDM/$macro.lib
    }
    if {[info exists ::block_libs] && [dict exists $::block_libs $corner]} {
      lappend libs {*}[dict get $::block_libs $corner]
    }
    foreach lib $libs {
      if {$named} {
        read_liberty -corner [string tolower $corner] $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Signal routing stops at the partition's top layer, and the tree keeps to
# the upper layers, where its wires are least resistive.
proc set_layer_limits {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
    -clock $::min_clock_layer-$::max_signal_layer
}

proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

# STAGES
proc load_stage {name {corners ""}} {
  if {$corners eq ""} {
    set corners $::corner
  }
  read_platform $corners $::macros
  read_db $::results/$name.odb
  read_constraints
  set_layer_limits
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# The last stage of a routed layout: fillers, the database, netlist and DEF,
# then the extracted parasitics. The database is written before extraction,
# which drops the router's patches.
proc finish_stage {name} {
  global results platform
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose

  save_stage $name
  write_verilog $results/$name.v
  file copy -force $results/$name.def $results/final.def

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$name.spef
  file mkdir $results/reports
  set summary [open $results/reports/$name.summary.rpt w]
  puts $summary [report_design_area_summary]
  close $summary
}

# Routed stages pass "" once extracted parasitics are loaded.
proc report_stage {name {parasitics -placement}} {
  set dir $::results/reports
  file mkdir $dir
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $dir/$name.setup.rpt
  report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $dir/$name.endpoints.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$name.hold.rpt
  check_setup -verbose > $dir/$name.check_setup.rpt
  set summary [open $dir/$name.summary.rpt w]
  puts $summary "wns_ps [sta::worst_slack -max]"
  puts $summary "tns_ps [sta::total_negative_slack -max]"
  puts $summary "hold_wns_ps [sta::worst_slack -min]"
  puts $summary "[report_design_area_summary]"
  close $summary
}

proc report_design_area_summary {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  set vt_count [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set std_area [expr {$std_area + $area}]
      incr cells
      set physical [string match TAPCELL* [$master getName]]
      if {!$physical && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        dict incr vt_count $vt
      }
    }
  }
  set lines [list \
    [format "core_um2 %.1f" $core_area] \
    [format "std_cell_um2 %.1f" $std_area] \
    [format "macro_um2 %.1f" $macro_area] \
    "std_cells $cells" \
    [format "utilization_pct %.1f" [expr {100.0 * ($std_area + $macro_area) / $core_area}]]]
  dict for {vt count} $vt_count {
    lappend lines [format "vt_%s_pct %.1f" $vt [expr {100.0 * $count / [tcl::mathop::+ {*}[dict values $vt_count]]}]]
  }
  join $lines "\n"
}
