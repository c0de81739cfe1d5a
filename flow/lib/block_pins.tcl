source flow/lib/common.tcl
source flow/$level/config.tcl

# Every signal pin of the hardened blocks, with its class, the length of its
# top-level net and its slack, on one mode and corner: setup at the slow
# corner, hold at the fast one.
set timing_corner $::env(FLOW_TIMING_CORNER)
set stage $::env(FLOW_TIMING_STAGE)
set ::clock_tree_built 1
load_stage $stage $timing_corner
read_spef $results/$stage.rcx.spef

set check [expr {$timing_corner eq "SS" ? "slack_max" : "slack_min"}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(FLOW_PINS_REPORT) w]
puts $out "pin\tdirection\tclass\tnet\tlength_um\t$check"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set port [[$iterm getMTerm] getName]
    set pin [get_pins [$inst getName]/$port]
    if {[$net getSigType] eq "CLOCK" || [regexp {^mclk$} $port]} {
      set class clock
    } elseif {[regexp {^scan_} $port]} {
      set class scan
    } elseif {[regexp {rst} $port]} {
      set class reset
    } else {
      set class function
    }
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [format %.1f [expr {double([$wire getLength]) / $dbu}]]
    }
    set slack [get_property $pin $check]
    puts $out "[$inst getName]/$port\t[expr {[$iterm isOutputSignal] ? "out" : "in"}]\t$class\t[$net getName]\t$length\t$slack"
  }
}
close $out
