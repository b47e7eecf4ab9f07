# -----------------------------------------------------------------
# report_timing.tcl  Timing of a saved layout at one corner
# -----------------------------------------------------------------
# CORNER picks the libraries (SS by default, FF for hold). Clocks are
# ideal until the tree is built (CLOCKS=propagated after it), and wires
# come from PARASITICS: placement (default), global_route, or extract,
# which reads the routed wires with the platform's extraction rules. The
# constraints carry the 5% derates and pick their mode from SDC_MODE.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set clocks     [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "ideal"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]

foreach vt {RVT LVT SLVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {AO INVBUF OA SIMPLE} {
    set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $libs/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz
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
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
switch $parasitics {
  placement    { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  extract      {
    # The timer takes the extraction from its SPEF
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(OUT)].spef
    write_spef $spef
    read_spef $spef
  }
  default      { error "report_timing.tcl: unknown PARASITICS $parasitics" }
}

# -----------------------------------------------------------------
# Report
# -----------------------------------------------------------------
set out $::env(OUT)
set channel [open $out w]
puts $channel "mode $::env(SDC_MODE), corner $corner, $parasitics parasitics, $clocks clocks"
puts $channel [format "wns %.1f ps" [worst_slack -max]]
puts $channel [format "tns %.1f ps" [total_negative_slack -max]]
puts $channel [format "hold %.1f ps" [worst_slack -min]]
close $channel

# Clock tree figures once it is built
if {$clocks eq "propagated"} {
  report_clock_latency >> $out
  report_clock_skew >> $out
}

# Worst paths by endpoint, for the owners of the RTL
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $out
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
report_failing_paths >> $out
