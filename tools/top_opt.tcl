# -----------------------------------------------------------------
# top_opt.tcl  Repair settings of the top's layout steps
# -----------------------------------------------------------------
# Sourced at the start of each step that places or repairs the top. Slack
# beyond the target is given back for area and power, so that timing-driven
# placement and setup repair keep only the buffers and sizes that the
# clock needs. The tree is built with the setting off (top_tree_step set
# to 1), as in release 1.1.
set_opt_config -spend_slack [expr {[info exists ::top_tree_step] && $::top_tree_step ? 0 : 1}]
