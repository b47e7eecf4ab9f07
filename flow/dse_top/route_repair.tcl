# -----------------------------------------------------------------
# route_repair.tcl  Hold and setup repair on the extracted routes
# -----------------------------------------------------------------
# Hold at the ports and at the lanes' scan inputs was repaired on global
# route estimates, which left some 25 ps short of what extraction gives
# on the routed top. The port budgets are read again on extracted wires,
# since the register at the mean clock arrival moves with them, and this
# round repairs and routes the changes, with a few ps kept in hand for
# sign-off's own extraction.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 8
