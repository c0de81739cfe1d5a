source flow/sf_bank/config.tcl

# SIX-WAY DERIVATIVE
# The partition of the 1 MB part, on the updated kit.
source flow/lib/banned.tcl

# OUTLINE
# Sized for 63% utilization at the floorplan stage from the first synthesis
# at six ways, in whole double rows. Wider than tall, so that the top comes to
# 2:1, and the width leaves the top a channel of at least 2.70 um once its
# columns snap to the placement grid.
set die_width 126.36
set die_height 110.70

# SPARE CELLS
set spare_share 0.01                   ;# of the standard cells after port buffering

# ROUTED REPAIR
# Paths out of the partition end in the top's merge within the same cycle,
# so the routed repair keeps setup margin for flat timing.
set routed_setup_margin 20             ;# ps
