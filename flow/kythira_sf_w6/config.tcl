source flow/kythira_sf/config.tcl

# SIX-WAY DERIVATIVE
# The top of the 1 MB part, on the updated kit, around the six-way partitions.
source flow/lib/banned.tcl

# SPARE CELLS
set spare_share 0.01                   ;# of the standard cells after port buffering

# ROUTED REPAIR
# Sign-off's extraction read spine paths up to 27 ps slower than the routed
# repair's own, so the repair aims at 40 ps, as the 1.25 GHz top's does.
set routed_setup_margin 40             ;# ps
