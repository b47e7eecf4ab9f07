# -----------------------------------------------------------------
# save_image.tcl  Picture of the routed top
# -----------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform/lef/fakeram*.lef] {
  read_lef $lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and signal wires; the supply grid, which covers the die on
# M8 and M9, is left out. About 400 pixels wide.
set box [[ord::get_db_block] getDieArea]
set width [expr {[$box dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
file delete -force $::env(OUT)
file mkdir [file dirname $::env(OUT)]
save_image -resolution [expr {$width / 400.0}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(OUT)

# The viewer only warns when it cannot write the picture
if {![file exists $::env(OUT)]} {
  error "save_image.tcl: no picture written to $::env(OUT)"
}
