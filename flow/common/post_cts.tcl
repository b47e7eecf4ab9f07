# -----------------------------------------------------------------
# post_cts.tcl  Timing repair against the built clock tree
# -----------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again
# here before repair. The flow no longer holds their path in SDC_FILE.

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Chains restitched by clock leaf, so that hold repair buffers only the
# shift paths that still need it
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
