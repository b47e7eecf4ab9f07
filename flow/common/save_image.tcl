# -----------------------------------------------------------------
# save_image.tcl  Picture of a placed or routed layout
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

# Cells, macros and pins, and the signal wires of a routed layout; the
# supply grid left out. About 600 pixels along the longer side, or WIDTH
# pixels across.
set box [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set resolution [expr {max([$box dx], [$box dy]) / double($dbu) / 600.0}]
if {[info exists ::env(WIDTH)]} {
  set resolution [expr {[$box dx] / double($dbu) / $::env(WIDTH)}]
}
file delete -force $::env(OUT)
file mkdir [file dirname $::env(OUT)]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(OUT)

# The viewer only warns when it cannot write the picture
if {![file exists $::env(OUT)]} {
  error "save_image.tcl: no picture written to $::env(OUT)"
}
