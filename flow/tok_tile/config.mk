# tok_tile on ORFS, asap7

export PLATFORM = asap7
export DESIGN_NAME = tok_tile
export DESIGN_NICKNAME = tok_tile

# sources
# The tile's files are found from its instances, two levels down, so the top's
# files stay out of the tile's synthesis.
instantiated_by = $(foreach f,$(wildcard rtl/*.v),$(if $(shell grep -Eqs '^\s*$(basename $(notdir $(f)))\s' $(1) && echo y),$(f)))
TILE_UNITS := $(call instantiated_by,rtl/tok_tile.v)
export VERILOG_FILES = $(sort rtl/tok_tile.v $(TILE_UNITS) $(call instantiated_by,$(TILE_UNITS)))
export VERILOG_INCLUDE_DIRS = rtl
export VERILOG_DEFINES = -DTOK_LANES=$(LANES)
# The flow times test_mode and scan_en as signals; sign-off reads the mode SDCs.
export SDC_FILE = constraints/tok_tile.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = flow/tok_tile/setup.tcl

# floorplan
export PRE_FLOORPLAN_TCL = flow/tok_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan.tcl
export TILE_UTILIZATION = 54
export TILE_ASPECT = 2
export TILE_CORE_MARGIN = 0.54
# Routed cells and taps over the scan netlist's cell area: 3,036 um2 over 2,929
# in run tile-route-b.
export TILE_ROUTED_GROWTH = 1.037
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PDN_TCL = flow/tok_tile/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = flow/tok_tile/pins.tcl
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/tok_tile/stitch.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/tok_tile/clock.tcl
export TOK_SDC_FILE = constraints/tok_tile.flow.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Routed slews read over the flow's estimate: 0.3208 ns at FF on eight loads
# of one skid net against the 0.32 limit in make-signoff-e, where repair had
# aimed at the limit itself, so repair aims at 80% of it.
export SLEW_MARGIN = 20

# reports
export SKIP_REPORT_METRICS = 1
