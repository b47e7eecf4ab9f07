# -----------------------------------------------------------------
# write_sdf.tcl  Routed delays of a finished layout for simulation
# -----------------------------------------------------------------
# CORNER picks the libraries (SS by default). At the top the lanes are
# cells of their view of the same corner (LANE_VIEWS); the lane's own
# delays come from the lane's file. Wires are extracted from the routed
# layout and clocks are propagated through the built tree.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set view     [dict get {SS slow TT typ FF fast} $corner]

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
if {[info exists ::env(LANE_VIEWS)]} {
  read_liberty $::env(LANE_VIEWS)/dse_lane_${view}.lib
}

read_db $::env(IN)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdf -divider . -digits 4 $::env(OUT)
if {![file exists $::env(OUT)]} {
  error "write_sdf.tcl: $::env(OUT) was not written"
}
puts "SDF: [file tail $::env(OUT)] at corner $corner, mode $::env(SDC_MODE)"
