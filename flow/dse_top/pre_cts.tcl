# -----------------------------------------------------------------
# pre_cts.tcl  Clock wire values ahead of the top's tree
# -----------------------------------------------------------------
# The platform's clock wire estimate (51 ohm/um) is that of the thin
# layers, while the tree routes on M4 and above. The tree is built against
# M5's values, which its trunks are routed on.
set_wire_rc -clock -layer M5

# Repair settings of the top's flow
if {[info exists ::env(TOP_OPT_TCL)]} {
  source $::env(TOP_OPT_TCL)
}
