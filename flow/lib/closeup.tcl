source flow/lib/common.tcl
source flow/$level/config.tcl

read_platform_lefs $macros
read_def $::env(FLOW_IMAGE_DEF)

# Only the layers that carry the wires of the close-up, with their vias.
set hidden {M1 M2 M3 M4 M8 M9 V1 V2 V3 V4 V7 V8}
if {[info exists ::env(FLOW_IMAGE_HIDDEN)]} {
    set hidden $::env(FLOW_IMAGE_HIDDEN)
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
save_image -area $::env(FLOW_IMAGE_AREA) -resolution $::env(FLOW_IMAGE_RESOLUTION) {*}$options $::env(FLOW_IMAGE)
