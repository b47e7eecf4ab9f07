# -----------------------------------------------------------------
# pre_cts.tcl  Clock wire values ahead of the tree
# -----------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um, the value of the thin
# layers, while the tree is routed on M4 and above. Clock nets are
# estimated with M5's values instead, where the trunks run.
set_wire_rc -clock -layer M5
