# Release 3.0's abstract.
set pin_table flow/kythira_sf_w6/release_pins.tsv
source flow/lib/release_pins.tcl
