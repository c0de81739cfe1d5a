source flow/sf_bank/config.tcl

# 1.25 GHZ GRADE
# The partition as released, on the updated kit. The cells that the kit
# update bans stay out of every stage, not only the Liberty that marks them.
set handle [open $::env(FLOW_BANNED_CELLS)]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    lappend dont_use $name
  }
}
close $handle

# ROUTED REPAIR
# Paths out of the partition end in the top's merge within the same cycle,
# so the routed repair keeps setup margin for flat timing.
set routed_setup_margin 20             ;# ps
