# -----------------------------------------------------------------
# dse_top.upf  Power intent of the top and its four lanes
# -----------------------------------------------------------------
upf_version 2.1

# -----------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------
# VDD feeds the top and VDD_LANE the four lanes. VDD_LANE is switched by
# the chip's regulator on pwr_req and reported on pwr_good, so the power
# switch lies outside the block and no switch cell is described here.
create_supply_port VDD      -direction in
create_supply_port VDD_LANE -direction in
create_supply_port VSS      -direction in

create_supply_net  VDD
create_supply_net  VDD_LANE
create_supply_net  VSS

connect_supply_net VDD      -ports {VDD}
connect_supply_net VDD_LANE -ports {VDD_LANE u_lane0/VDD_LANE u_lane1/VDD_LANE u_lane2/VDD_LANE u_lane3/VDD_LANE}
connect_supply_net VSS      -ports {VSS u_lane0/VSS u_lane1/VSS u_lane2/VSS u_lane3/VSS}

create_supply_set  SS_TOP  -function {power VDD}      -function {ground VSS}
create_supply_set  SS_LANE -function {power VDD_LANE} -function {ground VSS}

# -----------------------------------------------------------------
# Domains
# -----------------------------------------------------------------
# The lanes are hardened partitions, each with its own dse_lane.upf
create_power_domain PD_TOP  -include_scope -supply {primary SS_TOP}
create_power_domain PD_LANE -elements {u_lane0 u_lane1 u_lane2 u_lane3} -supply {primary SS_LANE}

# -----------------------------------------------------------------
# Supply states
# -----------------------------------------------------------------
# Voltages at the SS, TT and FF corners of the libraries
add_port_state VDD      -state {ON 0.63 0.70 0.77}
add_port_state VDD_LANE -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS      -state {GND 0.0}

create_pst    top_states -supplies {VDD VDD_LANE VSS}
add_pst_state lanes_on   -pst top_states -state {ON ON  GND}
add_pst_state lanes_off  -pst top_states -state {ON OFF GND}

# -----------------------------------------------------------------
# Isolation
# -----------------------------------------------------------------
# Lane outputs in the order of the clamp bits of dse_lane_link, bit 0
# first
set lane_outputs {cin_credit page_rd_data_valid}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend lane_outputs "page_rd_data\[$bit\]"
}
lappend lane_outputs match_valid
for {set bit 0} {$bit < 64} {incr bit} {
  lappend lane_outputs "match_data\[$bit\]"
}
lappend lane_outputs status_idle status_rules_valid "status_stream\[0\]" "status_stream\[1\]" bist_done
for {set bit 0} {$bit < 14} {incr bit} {
  lappend lane_outputs "bist_fail\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend lane_outputs "scan_out\[$bit\]"
}

# The clamps already stand in the RTL: dse_isolation puts one kit AND
# gate on VDD on every lane output, enabled by the sequencer's active-low
# lane_clamp_n. Each strategy names those gates, so that no tool adds
# clamps of its own.
for {set lane 0} {$lane < 4} {incr lane} {
  set clamps {}
  set bit 0
  foreach port $lane_outputs {
    lappend clamps [list "u_link$lane/u_isolation/g_clamp\[$bit\]/u_and" "u_lane$lane/$port"]
    incr bit
  }
  set_isolation lane${lane}_clamps \
    -domain               PD_LANE \
    -elements             [list u_lane$lane] \
    -applies_to           outputs \
    -isolation_supply_set SS_TOP \
    -clamp_value          0 \
    -isolation_signal     "lane_clamp_n\[$lane\]" \
    -isolation_sense      low \
    -location             parent \
    -instance             $clamps
}
