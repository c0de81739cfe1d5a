# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_strap {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# CORE GRID
# Rails and the spine's M5 and M6 straps stop at the partitions, which block
# M1 to M6. M7 to M9 cover the whole die.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_strap core M5 $spine_m5
add_strap core M6 $spine_m6
add_strap core M7 $die_m7
add_strap core M8 $die_m8
add_strap core M9 $die_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules, so their cuts are
# spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's M6 straps are its supply pins. The M7 straps drop onto them.
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
