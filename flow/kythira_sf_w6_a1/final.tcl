source flow/lib/common.tcl
source flow/$level/config.tcl

# FINAL DATABASE
# The spliced DEF is the layout. Its database, netlist and the router's own
# parasitics come from it as they do at every level's last stage, with no
# filler or placement step, since no cell moves. The kit's layer and via
# resistances, which other stages read with their constraints, are read
# before extraction. A DEF holds neither the
# core nor the routing layers, so both are set again as A0's floorplan set
# them, for the checks that read the database.
read_platform_lefs $macros
read_def $results/6_final.def
set block [ord::get_db_block]
set die [$block getDieArea]
set margin [expr {round($core_margin * [$block getDbUnitsPerMicron])}]
$block setCoreArea [odb::new_Rect [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]
set_layer_limits
write_db $results/6_final.odb
write_verilog $results/6_final.v
read_platform $corner $macros
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
