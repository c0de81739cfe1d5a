source flow/sf_bank/place.tcl
source flow/lib/spares.tcl

# SPARE CELLS
# After stitching and port buffering, so that neither the chains nor the
# clean-up of unloaded drivers takes them.
proc after_port_buffers {} {
  insert_spares $::spare_share $::macro_halo
}
