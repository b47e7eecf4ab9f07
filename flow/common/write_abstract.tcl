# -----------------------------------------------------------------
# write_abstract.tcl  LEF and timing views of a partition
# -----------------------------------------------------------------
# One corner a session (CORNER), so that each view keeps its own
# clock-to-output. Before the clock tree a view carries ideal clocks and
# placement parasitics, so it serves the top's floorplan and first
# placement only. The constraints are read with SDC_VIEWS=1, without the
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
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Every layer that the partition routes counts as taken, so the top routes
# over it only above that
if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
write_timing_model -library_name [file rootname [file tail $::env(LIB)]] $::env(LIB)
