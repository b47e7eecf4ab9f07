# -----------------------------------------------------------------
# post_cts.tcl  Timing repair of the top against its built tree
# -----------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# here before repair, after the wires, since the register chosen as the
# mean's reference depends on them. The flow no longer holds their path in
# SDC_FILE.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Chains restitched by clock leaf, so that hold repair buffers only the
# shift paths that still need it
source [file join [file dirname [info script]] .. common scan_restitch.tcl]
estimate_parasitics -placement

# Useful skew at the root gates and the low record macro, ahead of the
# repairs
source [file join [file dirname [info script]] useful_skew.tcl]
estimate_parasitics -placement

# Repair settings of the top's flow, once the tree is built
if {[info exists ::env(TOP_OPT_TCL)]} {
  set ::top_tree_step 0
  source $::env(TOP_OPT_TCL)
}

# Clamps held through the repair, which rebuilds and swaps logic
source [file join [file dirname [info script]] clamps.tcl]
hold_clamps
repair_timing_helper
release_clamps
detailed_placement
check_placement -verbose
