set pin_table flow/kythira_sf/release_pins.tsv
source flow/lib/release_pins.tcl
