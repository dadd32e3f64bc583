# tok_tile power intent with a misspelt option (-primary_ground_nett), which the UPF read-back must refuse
upf_version 2.1
set_design_top tok_tile

create_power_domain PD_TOK -include_scope
create_supply_port VDD -domain PD_TOK
create_supply_port VSS -domain PD_TOK
create_supply_net VDD -domain PD_TOK
create_supply_net VSS -domain PD_TOK
connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOK -primary_power_net VDD -primary_ground_nett VSS

# The top's VDD_TOK reaches this VDD pin and may be switched off.
add_port_state VDD -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0.0}
