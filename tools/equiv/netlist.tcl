read_db $::env(EQUIV_DB)

# FAULTED COPY
if {[info exists ::env(EQUIV_FAULT)] && $::env(EQUIV_FAULT) ne ""} {
  source $::env(EQUIV_FAULT)
}

# FULL NETLIST
write_verilog $::env(EQUIV_NETLIST)

# SCAN OUTPUTS
# The RTL ties these outputs off and the stitched chains drive them, so the
# proof copy goes without them, as the reference does.
set block [ord::get_db_block]
set removed 0
foreach port $::env(EQUIV_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string first "$port\[" $name] == 0} {
      # Placement holds every port net against repair; the copy may drop it.
      set net [$bterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
puts "equiv: $removed port bits removed from the proof copy"
write_verilog $::env(EQUIV_PROOF_NETLIST)
