source flow/lib/common.tcl
source flow/$level/config.tcl

read_platform_lefs $macros
read_def $::env(FLOW_IMAGE_DEF)

# Rails, straps and their vias would cover the cells at this scale.
set options {}
foreach layer {M1 M2 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(FLOW_IMAGE)
