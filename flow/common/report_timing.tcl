# -----------------------------------------------------------------
# report_timing.tcl  Slow-corner timing of a saved layout
# -----------------------------------------------------------------
# Wires are estimated from the placement and clocks are ideal until the
# tree is built; the constraints carry the 5% derates and pick their mode
# from SDC_MODE.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach family {AO INVBUF OA SIMPLE} {
    set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libs/asap7sc7p5t_${family}_${vt}_SS_nldm_${date}.lib.gz
  }
}
foreach lib [glob $libs/fakeram*.lib] {
  read_liberty $lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}

read_db $::env(IN)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------
# Report
# -----------------------------------------------------------------
set out $::env(OUT)
set channel [open $out w]
puts $channel "mode $::env(SDC_MODE), corner SS, placement parasitics, ideal clocks"
puts $channel [format "wns %.1f ps" [worst_slack -max]]
puts $channel [format "tns %.1f ps" [total_negative_slack -max]]
puts $channel [format "hold %.1f ps" [worst_slack -min]]
close $channel

# Worst paths by endpoint, for the owners of the RTL
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $out
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
report_failing_paths >> $out
