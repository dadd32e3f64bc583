# tok_top, the flow's constraints: mode func with scan_en left free
source constraints/tok_top.func.sdc

# Repair must see the scan enable's fanout and the shift paths' hold, so the
# flow times scan_en as a signal. test_mode stays at 0: timed as a signal it
# reaches every tile pin through the clamps and the gates, paths that neither
# mode has, and repair spent itself on them.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
