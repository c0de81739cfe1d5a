# UTILIZATION
# Cells, taps and macros over the core, after placement. The floorplan starts
# at 63%; the ceiling keeps room for the tree, repair and a later ECO.
set utilization_range {58.0 70.0}

# KEEP-OUTS
set macro_keepout 2.0

# MACROS
# Orientation counts of each master, and every pin edge must face free rows.
set macro_orientations {
  fakeram_256x64 {MY 6 R0 6}
  fakeram7_256x32 {MY 1 R0 1}
}

# PINS
set pin_side top
set pin_layers {M5}

# ROUTING LAYERS
set top_routing_layer M6

# SCAN
set scan_chains 12
set scan_chain_max 1000
set scan_enable_max_fanout 32
