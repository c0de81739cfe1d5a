source flow/lib/common.tcl
source flow/$level/config.tcl

read_platform_lefs $macros
read_def $::env(FLOW_IMAGE_DEF)

# The supply rails and straps cover everything at this scale, so they are hidden.
save_image -resolution 0.1 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  $::env(FLOW_IMAGE)
