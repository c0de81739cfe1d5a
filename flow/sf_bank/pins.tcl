# PINS
# Every port is on the north edge, which faces the spine. Each bus keeps its
# bits together and in order; the router at the top mirrors the north row, so
# the order reads the same from both rows.
set buses {
  lk_line lk_module lk_txn ev_line ev_module mt_set mt_way inj_mask
  rs_txn rs_result rs_state rs_presence rs_binv_tag rs_binv_set rs_binv_presence
  mt_data evt
}
foreach bus $buses {
  set_io_pin_constraint -pin_names [get_ports $bus*] -region top:* -group -order
}
set_io_pin_constraint -pin_names [get_ports {mclk mrst_n lk_valid lk_excl ev_valid ev_issued \
  rs_valid rs_binv_valid rs_credit mt_valid mt_hi mt_done mt_failed inj_arm inj_taken ready \
  scan_en scan_mode}] -region top:*

# Chain i runs in the i-th twelfth of the partition from west to east, so its
# two ports sit above that strip.
set strip [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set_io_pin_constraint -pin_names [get_ports [list scan_in\[$chain\] scan_out\[$chain\]]] \
    -region top:[expr {$chain * $strip + 1.0}]-[expr {($chain + 1) * $strip - 1.0}]
}

place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2.0
