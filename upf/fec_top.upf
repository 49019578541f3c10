# Oswego-FEC power intent (UPF 2.1)

set_scope /

# domains
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_core}

# Supply ports. VDD and VSS come from the chip's grid. VDD_SW is switched on
# the board, which follows pwr_switch_en and answers on pwr_rail_good, so the
# switch is outside the block and VDD_SW is an ordinary supply port here.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# The partition's own pins VDD and VSS are VDD_SW and VSS here
connect_supply_net VDD_SW -ports {u_core/VDD}
connect_supply_net VSS -ports {u_core/VSS}

# states
add_port_state VDD -state {on 1.2}
add_port_state VDD_SW -state {on 1.2} -state {off off}
add_port_state VSS -state {on 0.0}

create_pst fec_states -supplies {VDD VDD_SW VSS}
add_pst_state running -pst fec_states -state {on on on}
add_pst_state standby -pst fec_states -state {on off on}

# Clamps. The library has no isolation cells, so every output of u_core goes
# through a clamp built from one standard gate in the strip, already in the
# RTL: clamp_lo (sg13g2_and2_1, g_clamp[*].u_clamp) holds an output at 0 while
# its enable is low, and clamp_hi (sg13g2_or2_1, u_out_idle_clamp) holds
# out_idle at 1 while clamp is high. The decisions' clamps take dec_clamp_n
# from u_pwr, the other clamp_lo gates clamp_n. The strategies below describe
# those instances; no tool is meant to insert cells for them.
set_isolation clamp_low -domain PD_SW \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal clamp_n -isolation_sense low \
  -location parent

set_isolation clamp_low_dec -domain PD_SW \
  -elements {u_core/dec_valid u_core/dec_chan u_core/dec_phase u_core/dec_symbol} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal dec_clamp_n -isolation_sense low \
  -location parent

set_isolation clamp_high -domain PD_SW \
  -elements {u_core/out_idle} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 1 \
  -isolation_signal clamp -isolation_sense high \
  -location parent

use_interface_cell clamp_low_gates -strategy clamp_low -domain PD_SW -lib_cells {sg13g2_and2_1}
use_interface_cell clamp_low_dec_gates -strategy clamp_low_dec -domain PD_SW -lib_cells {sg13g2_and2_1}
use_interface_cell clamp_high_gates -strategy clamp_high -domain PD_SW -lib_cells {sg13g2_or2_1}

# Inputs of u_core come from always-on logic and need no clamp. No level
# shifters: both supplies are 1.2 V.
set_level_shifter no_shift -domain PD_SW -applies_to both -rule both -no_shift
