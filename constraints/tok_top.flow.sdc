# tok_top, the flow's constraints: mode func with the test inputs left free
source constraints/tok_top.func.sdc

# Repair must see the scan enable's fanout and the shift paths' hold, so the
# flow times test_mode and scan_en as signals. Sign-off's modes hold them.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 200 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en}]
