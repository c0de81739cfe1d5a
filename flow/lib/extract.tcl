source flow/lib/common.tcl
source flow/$level/config.tcl

# SIGN-OFF PARASITICS
# The router's extraction spreads a wire's coupling along it, while sign-off's
# puts the coupling of a straight run on the run's far end, which reads long
# spine wires up to 15 ps slower. Timing reports therefore read a file made as
# sign-off makes it, from the DEF with the platform's via resistances.
set stage $::env(FLOW_TIMING_STAGE)
read_platform_lefs $macros
read_def $results/$stage.def

# setRC.tcl gives its values in the units of the platform's Liberty.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/$stage.rcx.spef
