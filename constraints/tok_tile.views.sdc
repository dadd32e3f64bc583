# tok_tile, constraints for the timing views that the top reads (ps)

# clk
# Only the clock: the top adds its own derates and uncertainty, drives the
# ports itself, and holds test_mode and scan_en by mode, so the views keep the
# arcs of both scan and functional paths.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
