set top kythira_sf
set corner SS
set macros {}                           ;# the partitions come from their own flow, not the platform
set partition_master sf_bank
set block_lefs [list $::env(FLOW_BANK_LEF)]
set block_libs [dict create SS [list $::env(FLOW_BANK_LIB)] FF [list $::env(FLOW_BANK_FAST_LIB)] \
  TT [list $::env(FLOW_BANK_TYPICAL_LIB)]]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL*}

# LAYERS
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# FLOORPLAN
set site asap7sc7p5t
set placement_grid 1.728                ;# common multiple of the vertical track pitches and the site
set core_margin 2.16                    ;# die edge to the partitions, 8 rows
set spine_height 32.4                   ;# 120 rows
set channel_limit 4.32                  ;# largest gap between partition columns
set partition_halo 1.08                 ;# rows kept off each partition edge
set min_row_width 14.0                  ;# shorter row pieces would get no tap
set pin_escape_depth 0.2               ;# um of spine in front of the partition pins kept free of M6

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER
set rail_width 0.018
set spine_m5 {width 0.12 pitch 5.4 offset 0.3}
set spine_m6 {width 0.288 pitch 10.8 offset 2.0}
set die_m7 {width 0.544 pitch 10.8 offset 2.0}
set die_m8 {width 1.6 pitch 21.6 offset 4.0}
set die_m9 {width 1.6 pitch 21.6 offset 6.0}

# PLACEMENT
# The spine stays under a fifth full, so a low target spreads the response
# merge. At 0.55 its queues packed tightly enough to overflow M2 and M4 at
# global route.
set place_density 0.40
set merge_padding 2                     ;# sites each side of every response merge cell
set port_register_depth 10.8           ;# spine length at each end that holds the link port flops

# SCAN
set scan_enable scan_en
set mesh_chains {96 97 98 99 100 101 102}
set fabric_chains {103}

# CLOCK TREE
set cts_corners {SS FF}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
# At 12 ps the tree and global route stages added 3,400 hold buffers, half
# of them for the margin alone, and they crowded the spine. The routed repair
# still keeps 12 ps on extracted parasitics.
set hold_margin 6                      ;# ps
set routed_hold_margin 12
# ECO on the updated kit. Sign-off's extraction read the west merge's path to
# the east stage 15 ps slower than the routed repair's own, so the ECO keeps
# setup margin on top of it.
set eco_setup_margin 20                ;# ps

# GLOBAL ROUTE
# Capacity held back on each layer for the detailed router. The spine's rows
# are sparse, so M2 keeps back less for pin access than in the partition.
set route_adjustments {M2 0.25 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# FILL
set fill_cells {}
foreach tag {R L SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
