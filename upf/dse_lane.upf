# -----------------------------------------------------------------
# dse_lane.upf  Power intent of the lane partition
# -----------------------------------------------------------------
upf_version 2.1

# -----------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------
# The lane's only supplies. VDD_LANE is switched off chip by the
# regulator, so the lane holds no switch and no always-on supply.
create_supply_port VDD_LANE -direction in
create_supply_port VSS      -direction in

create_supply_net  VDD_LANE
create_supply_net  VSS

connect_supply_net VDD_LANE -ports {VDD_LANE}
connect_supply_net VSS      -ports {VSS}

create_supply_set  SS_LANE -function {power VDD_LANE} -function {ground VSS}

# -----------------------------------------------------------------
# Domain
# -----------------------------------------------------------------
create_power_domain PD_LANE -include_scope -supply {primary SS_LANE}

# -----------------------------------------------------------------
# Supply states
# -----------------------------------------------------------------
# Voltages at the SS, TT and FF corners of the libraries
add_port_state VDD_LANE -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS      -state {GND 0.0}

create_pst    lane_states -supplies {VDD_LANE VSS}
add_pst_state lane_on     -pst lane_states -state {ON  GND}
add_pst_state lane_off    -pst lane_states -state {OFF GND}

# Every output is clamped in the parent, on VDD, by the clamps that
# dse_top.upf describes, so the lane holds no isolation of its own.
