# -----------------------------------------------------------------
# pdn.tcl  Top power grid split between VDD and VDD_LANE
# -----------------------------------------------------------------
# The top's cells sit on VDD, the lanes on the switched VDD_LANE, and VSS
# is shared. M8 and M9 carry both supplies from the bumps: over each lane
# the straps are VDD_LANE and VSS, elsewhere VDD and VSS, so every power
# strap ends at a lane edge. The channels between lanes hold no cells and
# get no top straps on M8 and M9; pdn_join.tcl then runs the lanes' M8
# straps across them, so that VDD_LANE is one net in metal, and joins VSS
# across every lane edge.

source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Supply nets
add_global_connection -net VDD      -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS      -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_LANE -inst_pattern {.*} -pin_pattern {^VDD_LANE$} -power
global_connect

set_voltage_domain -power VDD -ground VSS -secondary_power VDD_LANE

# Widths and gaps of the upper straps. M8 and M9 are at most 2 um wide,
# and straps of 1 um or more keep 1 um apart. M7 takes the widest width
# of its width table.
set upper_width 2.0
set upper_gap   [expr {[top_strap_pitch] / 2.0 - $upper_width}]
set m7_width    0.544
set m7_pitch    2.7
set m7_gap      [expr {$m7_pitch / 2.0 - $m7_width}]

# -----------------------------------------------------------------
# Channels
# -----------------------------------------------------------------
# Obstructions on M8 and M9 keep the top grid out of each channel between
# two lanes; pdn_join.tcl removes them once the grid is built.
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dse_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lane_boxes [lsort -integer -index 0 $lane_boxes]
set tech [[ord::get_db] getTech]
for {set index 1} {$index < [llength $lane_boxes]} {incr index} {
  set west [lindex $lane_boxes [expr {$index - 1}]]
  set east [lindex $lane_boxes $index]
  foreach layer_name {M8 M9} {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $east 3]]
  }
}

# -----------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------
# Rails on M1 and M2 and M5 straps every 5.4 um as in the lane. Each M5
# strap rises to the M8 strap of its net that crosses it every strap pitch,
# through a via stack of minimum width on M6 and M7: stacks as wide as the
# M8 strap took two thirds of the M6 tracks and left the dispatcher's
# wires no way across the context macros.
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width $upper_width -spacing $upper_gap -pitch [top_strap_pitch] \
  -offset [top_strap_offset $core_bottom $die_height $upper_width] -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width $upper_width -spacing $upper_gap -pitch [top_strap_pitch] \
  -offset [top_strap_offset $core_left $die_width $upper_width] -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -max_columns 2 -min_width_layers {M6 M7}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------
# Lane grids
# -----------------------------------------------------------------
# A lane's supply pins are its M6 straps across its width. M7 straps cross
# them every 2.7 um for each net and take them up to the lane's own M8 and
# M9 straps, which keep the top's pattern. The halo keeps the top's straps
# clear of the lane edge; on the north edge it is narrower than the rows'
# 1.08 um, so that the top's M5 straps cover the first rail above the lane
# and take it up. V6 cuts keep 0.34 um apart along M7 and 0.08 um across
# it, as the deck's spacing on V6 asks.
set lane_halo     1.08
set lane_top_halo 0.5
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dse_lane"} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  set lane_left   [expr {double([$box xMin]) / $dbu}]
  set lane_bottom [expr {double([$box yMin]) / $dbu}]

  define_pdn_grid -name lane_$name -macro -instances $name -voltage_domains Core \
    -grid_over_boundary -pins M9 -halo [list $lane_halo $lane_halo $lane_halo $lane_top_halo]
  add_pdn_stripe -grid lane_$name -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch \
    -offset 1.0 -nets {VDD_LANE VSS}
  add_pdn_stripe -grid lane_$name -layer M8 -width $upper_width -spacing $upper_gap -pitch [top_strap_pitch] \
    -offset [top_strap_offset $lane_bottom $die_height $upper_width] -nets {VDD_LANE VSS}
  add_pdn_stripe -grid lane_$name -layer M9 -width $upper_width -spacing $upper_gap -pitch [top_strap_pitch] \
    -offset [top_strap_offset $lane_left $die_width $upper_width] -nets {VDD_LANE VSS}
  add_pdn_connect -grid lane_$name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid lane_$name -layers {M7 M8}
  add_pdn_connect -grid lane_$name -layers {M8 M9} -cut_pitch 0.114
}

# -----------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------
# The context and staging macros carry VDD and VSS on M4 straps; the top's
# M5 straps take them over with M4 to M5 vias.
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]] && [lsearch -exact $srams [$master getName]] < 0} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name srams -macro -cells $srams -voltage_domains Core -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
