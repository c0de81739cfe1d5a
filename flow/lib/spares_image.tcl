source flow/lib/common.tcl
source flow/$level/config.tcl

read_platform_lefs $macros
read_def $::env(FLOW_IMAGE_DEF)

# SPARE CELLS
# Only the spares, macros and partitions are kept in this session, which
# writes nothing back, so that the spread of the groups shows over the rows.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    odb::dbInst_destroy $inst
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
if {[info exists ::env(FLOW_IMAGE_AREA)]} {
    lappend options -area $::env(FLOW_IMAGE_AREA)
}
save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) {*}$options $::env(FLOW_IMAGE)
