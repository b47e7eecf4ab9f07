# -----------------------------------------------------------------
# pre_cts.tcl  Clock wire values ahead of the top's tree
# -----------------------------------------------------------------
# The platform's clock wire estimate (51 ohm/um) is that of the thin
# layers, while the tree routes on M4 and above. The tree is built against
# M5's values, which its trunks are routed on.
set_wire_rc -clock -layer M5

# The placement's latency on the root gates (dse_top.sdc) comes off before
# the tree. Left standing, it kept 1,064 registers behind those gates out of
# the tree's timing, and the tree was built of SLVT buffers
# (T50 to T53), which clocked the top's registers about 124 ps early.
unset_clock_latency [get_pins {u_data_path.u_dispatcher.u_skid_gate.u_gate/CLK
  u_data_path.u_dispatcher.u_r0_gate.u_gate/CLK u_data_path.u_pager.u_k_gate.u_gate/CLK
  u_data_path.u_pager.u_o_gate.u_gate/CLK}]

# Repair settings of the top's flow, with slack kept for the tree
if {[info exists ::env(TOP_OPT_TCL)]} {
  set ::top_tree_step 1
  source $::env(TOP_OPT_TCL)
}
