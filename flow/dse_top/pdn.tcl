# -----------------------------------------------------------------
# pdn.tcl  Top power grid split between VDD and VDD_LANE
# -----------------------------------------------------------------
# The top's cells sit on VDD, the lanes on the switched VDD_LANE, and VSS
# is shared. M8 and M9 carry both supplies from the bumps: over each lane
# the straps are VDD_LANE and VSS, elsewhere VDD and VSS, so every strap
# ends at a lane edge. The bumps stand at a 50 um pitch, so each net has a
# strap every 50 um on both layers, the two nets 25 um apart.

# Supply nets
add_global_connection -net VDD      -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS      -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_LANE -inst_pattern {.*} -pin_pattern {^VDD_LANE$} -power
global_connect

set_voltage_domain -power VDD -ground VSS -secondary_power VDD_LANE

# -----------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------
# Rails on M1 and M2, M5 straps across them every 5.4 um as in the lane,
# and the M8 and M9 straps, which join M5 through stacked vias. M8 and M9
# straps are 1.6 um wide; the via arrays between them keep a 0.114 um cut
# pitch, as the deck's spacing on V8 asks.
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 5.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 5.0 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------
# Lane grids
# -----------------------------------------------------------------
# A lane's supply pins are its M6 straps, every 5.4 um across its width.
# M7 straps cross them every 10.8 um and take them up to M8 and M9, all on
# VDD_LANE and VSS. V6 cuts keep a 0.078 um pitch, as the deck asks.
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dse_lane"} {
    lappend lanes [$inst getName]
  }
}
define_pdn_grid -name lanes -macro -instances $lanes -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD_LANE VSS}
add_pdn_stripe -grid lanes -layer M8 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 5.0 -nets {VDD_LANE VSS}
add_pdn_stripe -grid lanes -layer M9 -width 1.6   -spacing 23.4  -pitch 50.0 -offset 5.0 -nets {VDD_LANE VSS}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}
add_pdn_connect -grid lanes -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------
# The context and staging macros carry VDD and VSS on M4 straps; the top's
# M5 straps take them over with M4 to M5 vias.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]] && [lsearch -exact $srams [$master getName]] < 0} {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name srams -macro -cells $srams -voltage_domains Core -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
