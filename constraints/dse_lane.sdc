# -----------------------------------------------------------------
# dse_lane.sdc  Lane timing constraints for every mode
# -----------------------------------------------------------------
# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

# -----------------------------------------------------------------
# Mode
# -----------------------------------------------------------------
# SDC_MODE (or the sign-off mode) picks func, shift or mbist. Without
# either, the layout flow's mode applies: functional clock with scan_en
# free, so that shift paths get hold repair too.
set mode flow
foreach name {SDC_MODE SIGNOFF_MODE} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set mode $::env($name)
    break
  }
}
if {$mode ni {flow func shift mbist}} {
  error "dse_lane.sdc: unknown mode $mode"
}

# -----------------------------------------------------------------
# Clock
# -----------------------------------------------------------------
set period 888
if {$mode eq "shift"} {
  set period 10000
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------
switch $mode {
  flow {
    # The layout flow holds test mode off and leaves scan_en free, so that
    # it repairs the functional paths and the shift paths together
    set_case_analysis 0 [get_ports test_mode]
  }
  func -
  mbist {
    # Functional and BIST operation run outside test mode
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
# Timing views for the top are written with SDC_VIEWS=1, without the
# driver, which would else count into every arc of the view.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------
# Ports on clk
# -----------------------------------------------------------------
# Every port is registered at the pin inside the lane, and the top gets
# 60% of the period on each side.
source /opt/signoff/sdc.tcl
set budget  [expr {0.6 * $period}]
set outside [at_mean_arrival clk]

# Input link
set_input_delay  {*}$outside -max $budget [get_ports {cin_valid cin_data* cin_bytes* cin_last}]
set_input_delay  {*}$outside -min 0       [get_ports {cin_valid cin_data* cin_bytes* cin_last}]
set_output_delay {*}$outside -max $budget [get_ports cin_credit]
set_output_delay {*}$outside -min 0       [get_ports cin_credit]

# Page link
set_input_delay  {*}$outside -max $budget [get_ports {page_cmd_* page_wr_* page_rd_valid page_rd_index*}]
set_input_delay  {*}$outside -min 0       [get_ports {page_cmd_* page_wr_* page_rd_valid page_rd_index*}]
set_output_delay {*}$outside -max $budget [get_ports {page_rd_data_valid page_rd_data*}]
set_output_delay {*}$outside -min 0       [get_ports {page_rd_data_valid page_rd_data*}]

# Reports
set_input_delay  {*}$outside -max $budget [get_ports match_credit]
set_input_delay  {*}$outside -min 0       [get_ports match_credit]
set_output_delay {*}$outside -max $budget [get_ports {match_valid match_data*}]
set_output_delay {*}$outside -min 0       [get_ports {match_valid match_data*}]

# Rules and status
set_input_delay  {*}$outside -max $budget [get_ports cfg_rule_gen*]
set_input_delay  {*}$outside -min 0       [get_ports cfg_rule_gen*]
set_output_delay {*}$outside -max $budget [get_ports status_*]
set_output_delay {*}$outside -min 0       [get_ports status_*]

# BIST
set_input_delay  {*}$outside -max $budget [get_ports bist_start]
set_input_delay  {*}$outside -min 0       [get_ports bist_start]
set_output_delay {*}$outside -max $budget [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0       [get_ports {bist_done bist_fail*}]

# Test and scan. The layout flow leaves scan_en free only so that the
# shift paths get hold repair. scan_en changes only at the 10 ns shift
# clock, where the shift mode times it, so in the flow its setup at the
# functional clock gets no outside share.
set enable_budget [expr {$mode eq "flow" ? 0 : $budget}]
set_input_delay  {*}$outside -max $budget        [get_ports {test_mode scan_in*}]
set_input_delay  {*}$outside -min 0              [get_ports {test_mode scan_in*}]
set_input_delay  {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay  {*}$outside -min 0              [get_ports scan_en]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0       [get_ports scan_out*]

# -----------------------------------------------------------------
# Asynchronous reset
# -----------------------------------------------------------------
# The lane reset comes from the top's sequencer with no timed relation at
# the pin and is released through the lane's own synchronizer. A bound of
# one period keeps its wire short. In test mode the pin drives the
# synchronous resets straight, and the same bound times that tree.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# Hold has no meaning for an asynchronous edge
set_false_path -hold -from [get_ports rst_n]
