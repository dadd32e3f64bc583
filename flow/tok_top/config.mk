# tok_top on ORFS, asap7, with the tile as a hardened block

export PLATFORM = asap7
export DESIGN_NAME = tok_top
export DESIGN_NICKNAME = tok_top

# sources
export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export VERILOG_INCLUDE_DIRS = rtl
# The flow times test_mode and scan_en as signals; sign-off reads the mode SDCs.
export SDC_FILE = constraints/tok_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT

# macros: the text SRAMs and the tile's abstract with a timing view per corner
TILE_RESULTS ?= build/tok_tile/results/asap7/tok_tile/lanes4
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
TILE_LEF = $(wildcard $(TILE_RESULTS)/tok_tile.lef)
TILE_LIB = $(wildcard $(TILE_RESULTS)/tok_tile_slow.lib)
TILE_FAST_LIB = $(wildcard $(TILE_RESULTS)/tok_tile_fast.lib)
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_LIB)
export GDS_ALLOW_EMPTY = fake.*
# The tile's layout joins the top's GDS.
export ADDITIONAL_GDS = $(wildcard $(TILE_RESULTS)/6_final.gds)

# The tile is a black box: its abstract's cell once that exists, else its RTL
# module emptied of logic and parameters.
ifneq ($(TILE_LIB),)
export VERILOG_FILES := $(filter-out rtl/tok_tile.v,$(VERILOG_FILES))
else
export SYNTH_BLACKBOXES = tok_tile
export SYNTH_CANONICALIZE_TCL = flow/tok_top/blackbox.tcl
endif

# timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)
export LAYER_PARASITICS_FILE = flow/tok_top/setup.tcl

# floorplan
export PRE_FLOORPLAN_TCL = flow/tok_top/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan.tcl
export MACRO_PLACEMENT_TCL = flow/tok_top/macros.tcl
export POST_TAPCELL_TCL = flow/tok_top/rows.tcl
export TOP_WEST_STRIP = 20
export TOP_EAST_STRIP = 30
export TOP_SOUTH_STRIP = 20
# A few rows above the column, where the tree builder puts buffers between the
# strips; with none, one over the column could not be legalized.
export TOP_NORTH_STRIP = 4.32
export TOP_CHANNEL = 6
export TOP_CORE_MARGIN = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = flow/tok_top/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = flow/tok_top/pins.tcl
# A link's 262 pins share the east edge with the SRAM beside its tile, so they
# take M4 and M6 at every track.
export IO_PLACER_H = M4 M6
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Chains are stitched after global placement, and each scan port then moves
# under its chain's end (flow/tok_top/stitch.tcl).
export POST_GLOBAL_PLACE_TCL = flow/tok_top/stitch.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/tok_top/clock_pre.tcl
export POST_CTS_TCL = flow/tok_top/clock.tcl
export TOK_SDC_FILE = constraints/tok_top.flow.sdc
# The routed tile's mean clock arrival at its flops behind its clock pin, at
# the slow corner, as its views step measures it (ps).
export TILE_CLOCK_INSERTION = $(shell cat $(TILE_RESULTS)/tok_tile_insertion_slow.txt 2>/dev/null)
# Sign-off's 8 ps of hold uncertainty is in the SDC already. Scan paths between
# the descriptor slices' two gated trees lost up to 12 ps of hold from the tree
# stage to sign-off's extraction (run top-route-l), so repair keeps 12 ps.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 0

# Routed slews read up to 15% over the flow's estimate on the register bank's
# buffers (run top-route-j: 0.33 to 0.37 ns against 0.32), and 28% over on
# row 1's clamp enable net and a register decode net (run make-signoff-b:
# 0.327 ns where repair aimed at 0.256), so repair aims at 70% of the limit.
export SLEW_MARGIN = 30

# setup ECO (flow/tok_top/eco.tcl), in ps
export TOP_ECO_SETUP_MARGIN = 15
# hold margin of the same ECO, in ps
export TOP_ECO_HOLD_MARGIN = 2

# reports
export SKIP_REPORT_METRICS = 1
