# BANNED CELLS
# The cells that the kit update bans stay out of every stage, not only the
# Liberty that marks them.
set handle [open $::env(FLOW_BANNED_CELLS)]
foreach line [split [read $handle] "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match "#*" $name]} {
    lappend dont_use $name
  }
}
close $handle
