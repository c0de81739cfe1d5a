source /opt/signoff/sdc.tcl
create_clock -name mclk -period 869.5 [get_ports mclk]
set_input_delay 350.0 [at_mean_arrival mclk] \
  [get_ports req_valid]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
