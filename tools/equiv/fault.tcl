# CANDIDATE GATES
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(AO|OA)21x} [[$inst getMaster] getName]]} continue
  set first [[$inst findITerm A1] getNet]
  set second [[$inst findITerm B] getNet]
  if {$first eq "NULL" || $second eq "NULL" || $first eq $second} continue
  if {[$first getSigType] ne "SIGNAL" || [$second getSigType] ne "SIGNAL"} continue
  lappend candidates [list [$inst getName] $inst $first $second]
}
if {[llength $candidates] == 0} {
  error "equiv: no AO21 or OA21 gate to fault"
}

# SWAP
# A1 and B are crossed on the first such gate by name. Unlike a swap of two
# inputs of a symmetric gate, this changes the gate's function.
lassign [lindex [lsort -index 0 $candidates] 0] name inst first second
[$inst findITerm A1] disconnect
[$inst findITerm B] disconnect
[$inst findITerm A1] connect $second
[$inst findITerm B] connect $first
puts "equiv: fault in $name ([[$inst getMaster] getName]), A1 on [$second getName], B on [$first getName]"
