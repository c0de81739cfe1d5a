# UTILIZATION
# Cells, taps and partitions over the core. The partitions alone fill 89%
# of it, and the spine's rows stay below a fifth full after placement,
# which leaves the tree, hold repair and a later ECO their room.
set utilization_range {85.0 95.0}

# KEEP-OUTS
set macro_keepout 1.0

# MACROS
# South row upright, north row mirrored, so that every pin edge faces the spine.
set macro_orientations {
  sf_bank {R0 4 MX 4}
}

# PINS
set pin_sides {
  left {req_* evn_*}
  right {rsp_*}
  top {ahb_*}
  bottom {mclk fclk mrst_n frst_n scan_*}
}
set pin_layers {M4 M6 M7}

# ROUTING LAYERS
set top_routing_layer M7
set top_supply_layer M9

# SCAN
# Chains 0 to 95 belong to the partitions and pass through the top unstitched.
# The reset synchronizers' flops have an asynchronous clear, which no scan
# flop has, and stay off the chains.
set scan_chains 8
set scan_chain_ports {96 97 98 99 100 101 102 103}
set scan_chain_max 1000
set scan_enable_max_fanout 32
set unscanned_masters {DFFASRHQN*}
