# tok_top power intent naming the tiles tile_0 to tile_7, which the UPF read-back must not find
upf_version 2.1
set_design_top tok_top

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_TOK -elements {tile_0 tile_1 tile_2 tile_3 tile_4 tile_5 tile_6 tile_7}

# supply ports and nets
create_supply_port VDD -domain PD_TOP
create_supply_port VDD_TOK -domain PD_TOP
create_supply_port VSS -domain PD_TOP
create_supply_net VDD -domain PD_TOP
create_supply_net VDD_TOK -domain PD_TOP
create_supply_net VDD_TOK -domain PD_TOK -reuse
create_supply_net VSS -domain PD_TOP
create_supply_net VSS -domain PD_TOK -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_TOK -ports VDD_TOK
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TOK -primary_power_net VDD_TOK -primary_ground_net VSS

# supply states
# The board regulator switches VDD_TOK, asked by tok_pwr_req and answered by
# tok_pwr_good; the top stays on VDD at the same voltage.
add_port_state VDD -state {ON 0.63}
add_port_state VDD_TOK -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst tok_states -supplies {VDD VDD_TOK VSS}
add_pst_state tiles_on -pst tok_states -state {ON ON GND}
add_pst_state tiles_off -pst tok_states -state {ON OFF GND}

# isolation
# The clamps are in the RTL (tok_clamp, one AND2 a bit on the always-on side),
# so the strategy only describes them: every tile output is held at 0 while the
# row's clamp enable tile_open (row[i].live, or test_mode) is low. No cell is
# inserted.
for {set i 0} {$i < 8} {incr i} {
  set_isolation iso_tile_$i -domain PD_TOK -elements [list tile_$i] -applies_to outputs \
    -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal tile_open\[$i\] -isolation_sense low -location parent
}

# No level shifters: both supplies are at the same voltage. No retention: a tile
# restarts from reset after every power-up.
