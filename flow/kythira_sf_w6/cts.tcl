# The clock tree of the 1.25 GHz top, which drops the port flops' fences
# after placement: OpenROAD's check_placement, which sign-off runs, stops
# with no verdict on a fence once rows end below the spine and start again
# at the reset repeaters.
source flow/kythira_sf_fast/cts.tcl
