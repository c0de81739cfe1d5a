set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out

# LIBRARIES
# Cell libraries come first because the first one read sets the units (ps, fF).
# The SRAM views are in ns and are read last.
set corner SS
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_${vt}_${corner}_nldm_220122.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz \
                 OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                 SEQ_${vt}_${corner}_nldm_220123.lib} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach lib [concat $libs $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}

# DONT USE
# DFFHQx4 has no scan twin, so every register must map to DFFHQN, which the
# floorplan stage swaps to SDFH. The small xp cells are barred for congestion.
# DFFASRHQN stays free: only the reset synchronizers clear asynchronously, and
# no ASAP7 scan flop can, so scan_mode bypasses them instead.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* SDF* DHL* DLL*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(FLOW_THREADS)

# DESIGN
if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
# A derivative sets its sizes by defines, such as SF_WAYS=6.
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)
link_design $top
# Clock gates stay as the RTL places them, an always-open one too.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]
# So do the reset synchronizers' bypass cells, which timing must see whole.
set_dont_touch [get_cells -hierarchical *u_bypass*]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v
