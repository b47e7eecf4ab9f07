# -----------------------------------------------------------------
# place_repair.tcl  Setup repair on the legal placement
# -----------------------------------------------------------------
# The stock flow repairs timing only after the clock tree. Long paths are
# cheaper to mend here, before the tree and the hold buffers take the
# room. Hold waits for the tree, since ideal clocks misstate it.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
