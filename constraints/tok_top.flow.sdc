# tok_top, the flow's constraints: mode func with scan_en left free
source constraints/tok_top.func.sdc

# Repair must see the scan enable's fanout and the shift paths' hold, so the
# flow times scan_en as a signal.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# Flow only: scan_en is a test input that both sign-off modes hold constant, so
# its own paths to the scan flops' SE pins are not repaired. Repair still sizes
# its tree by fanout and slew, and fixes hold on the shift paths.
set_false_path -from [get_ports scan_en]

# Flow only: test_mode is free as well, so that repair buffers its net and the
# ports behind the scan clamps, but its own paths, which reach every tile pin
# through the clamps and gates and which neither mode has, are cut.
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core -max 200 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# Flow only: the ingest registers' clock came up to 26 ps later after routing
# than the tree stage estimated (run top-route-l: hold -21.3 ps at FF on the
# s_axis inputs, which repair had left at +5 ps), so repair works to a minimum
# input delay of -30 ps there. Sign-off keeps 0.
set_input_delay {*}$core -min -30 $ingest_inputs

# Flow only: scan_in[48] to the bridge's request synchronizer lost 16.6 ps of
# hold between the global route's estimate and sign-off's extraction (run
# top-route-e: -4.6 ps at FF, where repair had left +12 ps), and the scan
# inputs hold the least hold slack at every corner, so repair works to a
# minimum input delay of -20 ps there. Sign-off keeps 0.
set_input_delay {*}$core -min -20 $scan_core_inputs

# Flow only: flat timing counts the ingest inputs from the tiles' mean clock,
# 38 ps after the mean clock of the top's port registers (run make-signoff-h:
# -11.1 ps in flat timing on s_axis_tlast[0] to row 0's ingest s_ready, where
# the top's own sign-off had +14.1 ps), so repair works to a maximum input
# delay of 540 ps there. Sign-off keeps 500.
set_input_delay {*}$core -max 540 $ingest_inputs
