# -----------------------------------------------------------------
# pdn.tcl  Lane power grid on VDD_LANE and VSS
# -----------------------------------------------------------------
# The lane sits on the switched supply VDD_LANE. Its grid runs on M1 and M2
# along the rows and on M5 and M6 across them, and its M6 straps are the
# supply pins that the top's M7 vias land on.

# Supply nets
add_global_connection -net VDD_LANE -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS      -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD_LANE -ground VSS

# -----------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------
# The rails follow the cell rows. The M5 and M6 straps share a 5.4 um
# pitch, so each row rail meets a strap pair every 5.4 um: at the lane's
# peak of about 1.5 uA a square um that drop stays below 0.1 mV.
define_pdn_grid -name lane -voltage_domains Core -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# -----------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------
# The SRAMs carry their supply on M4 straps across their width; the M5
# straps that pass over them take it through M4 to M5 vias. The halo
# keeps the rails' vias off the macro edges.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name lane_macros -macro -cells $macro_masters -voltage_domains Core \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lane_macros -layers {M4 M5}
