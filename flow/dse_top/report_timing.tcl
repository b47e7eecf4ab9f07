# -----------------------------------------------------------------
# report_timing.tcl  Top timing of a saved layout at one corner
# -----------------------------------------------------------------
# CORNER is SS or FF. Before the tree (STAGE place) clocks are ideal and
# wires estimated from the placement; behind it they are propagated, with
# placement estimates up to the global route and extracted wires on a
# routed layout (STAGE route). The lanes are timed by their view of the
# same corner.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   $::env(CORNER)
set view     [dict get {SS slow TT typ FF fast} $corner]

foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {AO INVBUF OA SIMPLE} {
    set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libs/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz
  }
}
foreach macro {fakeram7_2048x39 fakeram7_256x256} {
  read_liberty $libs/$macro.lib
}
read_liberty $::env(LANE_VIEWS)/dse_lane_${view}.lib

# Wires come before the constraints, which pick the register at the mean
# clock arrival as the reference of the port budgets
read_db $::env(IN)
source $platform/setRC.tcl
if {$::env(STAGE) eq "route"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
if {$::env(STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# -----------------------------------------------------------------
# Report
# -----------------------------------------------------------------
set channel [open $::env(OUT) w]
puts $channel "mode $::env(SDC_MODE), corner $corner, stage $::env(STAGE)"
puts $channel [format "wns %.1f ps" [worst_slack -max]]
puts $channel [format "tns %.1f ps" [total_negative_slack -max]]
puts $channel [format "hold %.1f ps" [worst_slack -min]]
puts $channel [format "hold_tns %.1f ps" [total_negative_slack -min]]
close $channel

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $::env(OUT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $::env(OUT)
if {$::env(STAGE) ne "place"} {
  report_clock_skew -digits 1 >> $::env(OUT)
  report_clock_latency -digits 1 >> $::env(OUT)
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(OUT)
