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

# Clamps held through the repair, which swaps pins. The port buffers stay
# free here, so that their slew can be repaired by sizing (T6 left 12
# held buffers over the slew limit). Sign-off read up to 5% more slew
# than this step on the north band's long nets (T7), so 10% of the slew
# limit is kept in hand; earlier in the flow that margin cost 40 ps of
# setup (T8). A slew margin of the repair acts only on nets that already
# break the limit, so the limit itself is set 10% lower for this step.
set_max_transition 288 [current_design]

# The flow holds test_mode at 0, so the timer gives its buffer tree no
# slew and no repair sized it; sign-off still checks that tree's slew
# (337 ps on T10). Freed here, with its setup paths false because the
# pin is static in every mode, the tree gets its slew repaired.
unset_case_analysis [get_ports test_mode]
set_false_path -setup -from [get_ports test_mode]

# The lane has no clamps; its hold margin is larger, because flat timing
# reads hold inside a lane 4 to 6 ps worse than the lane alone
set hold_margin 8
if {[info exists ::env(ROUTE_HOLD_MARGIN)]} {
  set hold_margin $::env(ROUTE_HOLD_MARGIN)
}
set setup_margin 10
if {[info exists ::env(ROUTE_SETUP_MARGIN)]} {
  set setup_margin $::env(ROUTE_SETUP_MARGIN)
}
if {[info exists ::env(TOP_CLAMPS_TCL)]} {
  source $::env(TOP_CLAMPS_TCL)
  hold_clamps 0
}
if {[info exists ::env(TOP_OPT_TCL)]} {
  source $::env(TOP_OPT_TCL)
}
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin $setup_margin -hold_margin $hold_margin
if {[info exists ::env(TOP_CLAMPS_TCL)]} {
  release_clamps
}
