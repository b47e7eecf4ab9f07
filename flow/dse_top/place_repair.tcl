# -----------------------------------------------------------------
# place_repair.tcl  Setup repair on the placement, clamps held
# -----------------------------------------------------------------
# The repair rebuilds cones of logic, and without the hold it
# merged clamp gates into remap cells. The design repair before this step
# has already buffered the clamps' nets.
source [file join [file dirname [info script]] clamps.tcl]

hold_clamps

# Repair settings of the top's flow
if {[info exists ::env(TOP_OPT_TCL)]} {
  source $::env(TOP_OPT_TCL)
}
source [file join [file dirname [info script]] .. common place_repair.tcl]
release_clamps
