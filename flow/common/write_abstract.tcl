# -----------------------------------------------------------------
# write_abstract.tcl  LEF and timing views of a partition
# -----------------------------------------------------------------
# One corner a session (CORNER), so that each view keeps its own
# clock-to-output. A routed partition is timed on its extracted wires and
# its built tree, so that the view carries the clock insertion delay; a
# placed one on estimated wires and ideal clocks, which serves the top's
# floorplan only. The constraints are read with SDC_VIEWS=1, without the
# driver on the clock port, which would count into every arc.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   $::env(CORNER)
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

read_db $::env(IN)

# A database with signal wires is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {$routed} {
  # The timer takes the extraction from its SPEF
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(SPEF_DIR) [file rootname [file tail $::env(LIB)]].spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Every layer that the partition routes counts as taken, so the top routes
# over it only above that
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
write_timing_model -library_name [file rootname [file tail $::env(LIB)]] $::env(LIB)

# Insertion delay and skew of the tree at this corner
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match {*DFF*} [get_property [get_cells -of_objects $pin] ref_name]]
      || [string match {SDF*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend latencies $arrival
    }
  }
}
if {[llength $latencies]} {
  set latencies [lsort -real $latencies]
  puts [format "Lane view: corner %s, %s, clock latency %.1f to %.1f ps over %d registers" \
    $corner [expr {$routed ? "routed" : "placed"}] [lindex $latencies 0] [lindex $latencies end] [llength $latencies]]
}
