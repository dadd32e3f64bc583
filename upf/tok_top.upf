# tok_top power intent: the always-on top on VDD and the tile column on VDD_TOK
upf_version 2.1
set_design_top tok_top

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_TOK -elements {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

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
# so the strategies only describe them: every tile output is held at 0 while the
# row's clamp enable tile_open (row[i].live, or test_mode) is low. The six scan
# outputs have a clamp of their own that only test_mode opens. No cell is
# inserted.
for {set i 0} {$i < 8} {incr i} {
  set scan_outputs [list u_tile_$i/scan_out\[0\] u_tile_$i/scan_out\[1\] u_tile_$i/scan_out\[2\] \
    u_tile_$i/scan_out\[3\] u_tile_$i/scan_out\[4\] u_tile_$i/scan_out\[5\]]
  set_isolation iso_tile_$i -domain PD_TOK -elements [list u_tile_$i] -exclude_elements $scan_outputs \
    -applies_to outputs -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal tile_open\[$i\] -isolation_sense low -location parent
  set_isolation iso_scan_$i -domain PD_TOK -elements $scan_outputs -applies_to outputs \
    -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal test_mode -isolation_sense low -location parent
}

# No level shifters: both supplies are at the same voltage. No retention: a tile
# restarts from reset after every power-up.
