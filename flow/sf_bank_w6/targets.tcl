source flow/sf_bank/targets.tcl

# MACROS
# The middle column holds one macro of each orientation.
set macro_orientations {
  fakeram_256x64 {MY 3 R0 3}
  fakeram7_256x32 {MY 1 R0 1}
}
