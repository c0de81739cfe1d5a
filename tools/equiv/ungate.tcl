# GATED MACROS
# Each SRAM macro's clock is traced back through buffers to its clock gate.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "equiv: no SRAM macro to ungate"
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# UNGATE
# The macro's clock pin moves to the net at its gate's clock input, so the
# macro sees every edge whatever its chip enable holds.
set ungated 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate NULL
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $cell
      break
    }
    if {![regexp {^(BUF|HB[0-9])} $master]} break
    set net [[$cell findITerm A] getNet]
  }
  if {$gate eq "NULL"} {
    error "equiv: no clock gate ahead of [$inst getName]/clk"
  }
  set free [[$gate findITerm CLK] getNet]
  $pin disconnect
  $pin connect $free
  incr ungated
}
puts "equiv: $ungated macros ungated"
