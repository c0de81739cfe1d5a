# CLOCK WIRES
# The tree is routed on M4 to M7; its estimate takes M5 rather than the
# platform's mean clock wire, which is nearly three times as resistive.
set_wire_rc -clock -layer M5
