# -----------------------------------------------------------------
# write_handoff.tcl  Netlist and parasitics of a finished layout
# -----------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Netlist with taps and fill left out, since they carry no signal
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)

# The kit has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)

if {![file exists $::env(NETLIST)] || ![file exists $::env(SPEF)]} {
  error "write_handoff.tcl: $::env(NETLIST) or $::env(SPEF) was not written"
}
puts "Hand-off: [file tail $::env(NETLIST)] and [file tail $::env(SPEF)] written"
