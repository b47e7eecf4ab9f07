# -----------------------------------------------------------------
# dse_top.sdc  Top-level timing constraints for every mode
# -----------------------------------------------------------------
# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

# -----------------------------------------------------------------
# Mode
# -----------------------------------------------------------------
# SDC_MODE (or the sign-off mode) picks func, lanes_off, shift or mbist.
# Without either, the layout flow's mode applies: functional clocks with
# scan_en free, so that shift paths get hold repair too.
set mode flow
foreach name {SDC_MODE SIGNOFF_MODE} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set mode $::env($name)
    break
  }
}
if {$mode ni {flow func lanes_off shift mbist}} {
  error "dse_top.sdc: unknown mode $mode"
}

# -----------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------
set core_period 888
if {$mode eq "shift"} {
  set core_period 10000
}
set apb_period 10000
set tap_period 40000

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]
create_clock -name tck  -period $tap_period  [get_ports tck]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------
# Test pins and lane power
# -----------------------------------------------------------------
switch $mode {
  flow {
    # The layout flow holds test mode off and leaves scan_en free, so that
    # it repairs the functional paths and the shift paths together
    set_case_analysis 0 [get_ports test_mode]
    # scan_en changes only between shift and capture, at the 10 ns shift
    # clock, where the shift mode times both its edges. Its setup at the
    # core period would only have the flow size its tree for a speed it
    # never runs at. Hold from scan_en stays timed.
    set_false_path -setup -from [get_ports scan_en]
  }
  func -
  lanes_off -
  mbist {
    # Functional, lanes-off and BIST operation run outside test mode
    set_case_analysis 0 [get_ports test_mode]
    # and with scan shift off
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Scan shift runs in test mode, with scan_en free, so that its rise
    # into shift and its fall into capture are both timed into the scan
    # flops' SE pins and the clock gates' test enables
    set_case_analysis 1 [get_ports test_mode]
  }
}

if {$mode eq "lanes_off"} {
  # With the lanes off the sequencer holds every clamp closed, so no lane
  # output reaches the top
  set_case_analysis 0 [get_pins u_link*.u_isolation.g_clamp*.u_and/B]
  # and the root clock gate of each lane shut
  set_case_analysis 0 [get_pins u_link*.u_root_gate.u_gate/ENA]
}

# -----------------------------------------------------------------
# Derates
# -----------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# -----------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------
# Timing views for chip integration are written with SDC_VIEWS=1, without
# the driver, which would else count into every arc of the view.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------
# Ports on clk
# -----------------------------------------------------------------
set outside [at_mean_arrival clk]

# Compressed data and match reports, 355 ps outside
set_input_delay  {*}$outside -max 355 [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* m_axis_tready}]
set_input_delay  {*}$outside -min 0   [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* m_axis_tready}]
set_output_delay {*}$outside -max 355 [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$outside -min 0   [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tlast}]

# System memory, 490 ps outside
set_input_delay  {*}$outside -max 490 [get_ports m_axi_* -filter {direction == input}]
set_input_delay  {*}$outside -min 0   [get_ports m_axi_* -filter {direction == input}]
set_output_delay {*}$outside -max 490 [get_ports m_axi_* -filter {direction == output}]
set_output_delay {*}$outside -min 0   [get_ports m_axi_* -filter {direction == output}]

# The layout flow places with ideal clocks, under which the root gates
# enabled from s_axis_tvalid and m_axi_wready see the whole input budget.
# The tree clocks them about 250 ps ahead of the registers that the budget
# counts from (runs T45 and T47), so their enable logic is placed as if it
# already did. The flow's steps after the tree read the constraints again
# and take the latency off, since the SDC that each step writes carries it.
# Sign-off's modes never read it.
if {$mode eq "flow"} {
  set early_gates [get_pins {u_data_path.u_dispatcher.u_skid_gate.u_gate/CLK
    u_data_path.u_dispatcher.u_r0_gate.u_gate/CLK u_data_path.u_pager.u_k_gate.u_gate/CLK
    u_data_path.u_pager.u_o_gate.u_gate/CLK}]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $early_gates
  } else {
    set_clock_latency -250 $early_gates
  }
}

# The staging buffers' march engine compares the park macro's read data in
# one cycle, and its wires cross the top from the south-west corner. Sign-off's
# extraction reads such long wires slower than the flow's, 12 ps on the first
# top of the repairs and 27 ps on T59, so the layout flow gives the engine's
# fail registers 30 ps more setup uncertainty to place and size them for.
if {$mode eq "flow"} {
  set_clock_uncertainty -setup 57 [get_pins u_bist_ctrl.u_staging_engine.fail_q*/CLK]
}

# Test. Chains 0 to 15 run through the lanes and 16 to 19 through the top's
# core registers, all on clk. The tester's share is a fifth of the period,
# so that in functional timing the scan pins leave the lanes' registers
# their own budget.
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set test_budget [expr {0.2 * $core_period}]
set_input_delay  {*}$outside -max $test_budget [get_ports [concat {test_mode scan_en} [lsearch -all -inline $core_chains scan_in*]]]
set_input_delay  {*}$outside -min 0            [get_ports [concat {test_mode scan_en} [lsearch -all -inline $core_chains scan_in*]]]
set_output_delay {*}$outside -max $test_budget [get_ports [lsearch -all -inline $core_chains scan_out*]]
set_output_delay {*}$outside -min 0            [get_ports [lsearch -all -inline $core_chains scan_out*]]

# -----------------------------------------------------------------
# Ports on pclk
# -----------------------------------------------------------------
set outside [at_mean_arrival pclk]

# Registers, 5 ns outside
set_input_delay  {*}$outside -max 5000 [get_ports apb_* -filter {direction == input}]
set_input_delay  {*}$outside -min 0    [get_ports apb_* -filter {direction == input}]
set_output_delay {*}$outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$outside -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

# Chain 20 of the top's APB registers, a fifth of the period
set_input_delay  {*}$outside -max [expr {0.2 * $apb_period}] [get_ports {scan_in[20]}]
set_input_delay  {*}$outside -min 0                          [get_ports {scan_in[20]}]
set_output_delay {*}$outside -max [expr {0.2 * $apb_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$outside -min 0                          [get_ports {scan_out[20]}]

# -----------------------------------------------------------------
# Ports on tck
# -----------------------------------------------------------------
set outside [at_mean_arrival tck]

# TAP, 20 ns outside; TDO changes on the falling edge
set_input_delay  {*}$outside -max 20000 [get_ports {tms tdi}]
set_input_delay  {*}$outside -min 0     [get_ports {tms tdi}]
set_output_delay {*}$outside -clock_fall -max 20000 [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min 0     [get_ports tdo]

# Chain 21 of the TAP's registers, a fifth of the period
set_input_delay  {*}$outside -max [expr {0.2 * $tap_period}] [get_ports {scan_in[21]}]
set_input_delay  {*}$outside -min 0                          [get_ports {scan_in[21]}]
set_output_delay {*}$outside -max [expr {0.2 * $tap_period}] [get_ports {scan_out[21]}]
set_output_delay {*}$outside -min 0                          [get_ports {scan_out[21]}]

# -----------------------------------------------------------------
# Asynchronous inputs and outputs
# -----------------------------------------------------------------
# The resets are asserted with no timed relation to any clock and released
# through their synchronizers, whose clock bounds each wire. In test mode
# each reset drives its domain's synchronous resets straight, under the
# same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for an asynchronous edge
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# Hold has no meaning for an asynchronous edge
set_false_path -hold -from [get_ports presetn]
set_max_delay $tap_period -ignore_clock_latency -from [get_ports trst_n]
# Hold has no meaning for an asynchronous edge
set_false_path -hold -from [get_ports trst_n]

# pwr_good comes from the regulator and is synchronized by the sequencer.
# Its fall also closes the clamps at once, so that at most one clk edge
# lies between the fall and the clamps' output at the link registers.
set_max_delay $core_period -ignore_clock_latency -from [get_ports pwr_good]
# Hold has no meaning for an asynchronous edge
set_false_path -hold -from [get_ports pwr_good]

# The regulator samples pwr_req with no clock and answers in milliseconds
set_max_delay $core_period -ignore_clock_latency -to [get_ports pwr_req]
# Hold has no meaning for a level that the regulator waits on
set_false_path -hold -to [get_ports pwr_req]

# -----------------------------------------------------------------
# Crossings between clocks
# -----------------------------------------------------------------
# The APB request and acknowledge toggle through dse_sync in each
# direction, and the register data they qualify is held while they cross.
# A bound of one core period keeps the crossing within its synchronizer
# cycle; hold does not apply across unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold does not apply between unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge, core-up and interrupt levels back to pclk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold does not apply between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# BIST start from the TAP and BIST status back, each through dse_sync
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Hold does not apply between unrelated clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Status levels back to tck
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold does not apply between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
