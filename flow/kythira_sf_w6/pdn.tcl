# The grid and the reset repeaters' rows of the 1.25 GHz top, which find
# their channel from the partitions and the reset pins.
source flow/kythira_sf_fast/pdn.tcl
