# Held-back clock pins onto their trees, then timing repair against the trees

source flow/tok_top/clock_attach.tcl

# Port budgets count from the tree's mean arrival, so the constraints are read
# again once it exists.
set ::clock_tree_built 1
source $::env(TOK_SDC_FILE)
estimate_parasitics -placement
source flow/tok_top/trunk_delay.tcl
report_clock_latency -clock clk -include_internal_latency

# Hold repair across the tile edge and along the chains needs more buffers
# than the default share of the design.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
