source flow/sf_bank/config.tcl

# POWER RECOVERY
# The partition as released, on the updated kit.
source flow/lib/banned.tcl

# ROUTED REPAIR
# Paths out of the partition end in the top's merge within the same cycle,
# so the routed repair keeps setup margin for flat timing.
set routed_setup_margin 20             ;# ps
