source flow/kythira_sf/config.tcl

# POWER RECOVERY
# The top as released, on the updated kit, around the lp partitions.
source flow/lib/banned.tcl

# ROUTED REPAIR
# Sign-off's extraction read spine paths up to 27 ps slower than the routed
# repair's own, so the repair aims at 40 ps, as the released ECO does.
set routed_setup_margin 40             ;# ps
