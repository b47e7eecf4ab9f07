# -----------------------------------------------------------------
# route_repair.tcl  Hold and setup repair on the extracted routes
# -----------------------------------------------------------------
# Hold at the ports and at the lanes' scan inputs was repaired on global
# route estimates, which left some 25 ps short of what extraction gives
# on the routed top. The port budgets are read again on extracted wires,
# since the register at the mean clock arrival moves with them, and this
# round repairs and routes the changes. Sign-off's own extraction read
# setup 4.6 ps worse than this step's on the first routed top (T5), so
# 10 ps of setup and 8 ps of hold are kept in hand.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Clamps held through the repair, which swaps pins
source $::env(TOP_CLAMPS_TCL)
hold_clamps
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 10 -hold_margin 8
release_clamps
