# -----------------------------------------------------------------
# clamps.tcl  Holding the isolation clamps through logic rebuilds
# -----------------------------------------------------------------
# The power intent lists every clamp gate by its instance name, and the
# lane output must stay on pin A, so no repair may rebuild a clamp into
# other logic or swap its pins. Only the instances are held, and only
# through the repairs that do such things: held from the floorplan on,
# the clamps' output nets got no buffers.

proc clamp_cells {} {
  set clamps [get_cells -quiet u_link*.u_isolation.*]
  if {[llength $clamps] == 0} {
    error "Clamps: no instance u_link*.u_isolation.* in the design"
  }
  return $clamps
}

# The same repairs also rebuilt cones behind two stream inputs and took
# their port buffers away (T5), so the buffers on every signal port are
# held with the clamps.
proc port_buffers {} {
  set buffers {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        lappend buffers [get_cells [$inst getName]]
      }
    }
  }
  return $buffers
}

proc hold_clamps {{ports 1}} {
  set clamps [clamp_cells]
  set buffers [expr {$ports ? [port_buffers] : {}}]
  set_dont_touch $clamps
  if {[llength $buffers] > 0} {
    set_dont_touch $buffers
  }
  puts "Clamps: [llength $clamps] isolation gates and [llength $buffers] port buffers held"
  set ::held_port_buffers $buffers
}

proc release_clamps {} {
  set clamps [clamp_cells]
  unset_dont_touch $clamps
  if {[info exists ::held_port_buffers] && [llength $::held_port_buffers] > 0} {
    unset_dont_touch $::held_port_buffers
  }
  puts "Clamps: [llength $clamps] isolation gates released"
}
