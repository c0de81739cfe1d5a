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

# OUTLINE
# Sized for 63% utilization at the floorplan stage (cells after the scan
# swap, taps and macros over the core), in whole double rows.
set die_width 152.82
set die_height 152.82

# MACROS
set tag_master fakeram_256x64
set predictor_master fakeram7_256x32
set macro_halo 2.0
set predictor_top_margin 8.1   ;# 30 rows above the predictors for port flops and buffers

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PLACEMENT
set place_density 0.68

# SCAN
set scan_chains 12
set scan_enable scan_en

# CLOCK TREE
set cts_corners {SS FF}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 5
