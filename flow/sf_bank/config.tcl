set top sf_bank
set corner SS
set macros {fakeram_256x64 fakeram7_256x32}

# CELLS
# As in synthesis: the small xp cells crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL*}

# LAYERS
set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer M4
set pin_layer M5
set pin_access_depth 0.5               ;# um along the pin edge that the abstract takes from the routed shapes

# OUTLINE
# Sized for 63% utilization at the floorplan stage (cells after the scan
# swap, taps and macros over the core), in whole double rows.
set die_width 152.82
set die_height 152.82

# MACROS
set tag_master fakeram_256x64
set predictor_master fakeram7_256x32
set macro_halo 2.0
set tag_gap 1.0                        ;# between stacked tag macros, so that pins at their corners can be reached
set predictor_top_margin 8.1   ;# 30 rows above the predictors for port flops and buffers

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PLACEMENT
set place_density 0.68
set pin_face_depth 8.0                 ;# um of rows in front of each macro pin edge
set pin_face_density 50                ;# percent, during global placement only

# SCAN
set scan_chains 12
set scan_enable scan_en

# CLOCK TREE
set cts_corners {SS FF}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 12                     ;# ps, since routed hold came out 9 ps under the global route estimate
set routed_hold_margin 12              ;# ps, since one corner alone reads input hold up to 7 ps worse

# GLOBAL ROUTE
# Capacity held back on each layer for the detailed router.
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2}

# FILL
# Plain fillers only: the decap cells carry M1 inside, which wires laid
# before them can touch. Each threshold voltage needs its own, so that a gap
# takes the implant of its neighbours.
set fill_cells {}
foreach tag {R L SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
