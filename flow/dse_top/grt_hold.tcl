# -----------------------------------------------------------------
# grt_hold.tcl  Clamps held through the global route's repairs
# -----------------------------------------------------------------
# The stage's setup repair rebuilds cones of logic between its own design
# repair and the end of the step, where grt_release.tcl frees the clamps.
source [file join [file dirname [info script]] clamps.tcl]
hold_clamps

# Repair settings of the top's flow
if {[info exists ::env(TOP_OPT_TCL)]} {
  source $::env(TOP_OPT_TCL)
}
