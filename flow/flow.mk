# Physical design targets, run from the repository root on ORFS

FLOW_HOME ?= /opt/orfs/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# Hash lanes of the tile, and the cores one run may take.
LANES ?= 4
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, which leaves the plain DFFHQN flops for the swap.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_FLOW = DESIGN_CONFIG=flow/tok_tile/config.mk WORK_HOME=build/tok_tile FLOW_VARIANT=lanes$(LANES) \
	LANES=$(LANES) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
TILE_RESULTS = build/tok_tile/results/asap7/tok_tile/lanes$(LANES)

TOP_FLOW = DESIGN_CONFIG=flow/tok_top/config.mk WORK_HOME=build/tok_top FLOW_VARIANT=base \
	TILE_RESULTS=$(TILE_RESULTS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
TOP_RESULTS = build/tok_top/results/asap7/tok_top/base

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-picture bumps bumps-check check-floorplan

# Layout picture of a stage: $(call picture,ODB,PNG,LEFS)
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
define picture
	PICTURE_ODB=$(1) PICTURE_DEF=$(basename $(2)).def openroad -exit -no_splash -no_init flow/common/picture.tcl
	klayout -zz -r flow/common/picture.py -rd design=$(basename $(2)).def -rd lefs="$(CELL_LEFS) $(3)" \
		-rd png=$(2) -rd width=1600 -rd height=1000
endef

# Plan picture of the top for the README: $(call plan_picture,ODB,PNG)
define plan_picture
	mkdir -p $(dir $(2))
	PICTURE_ODB=$(1) PICTURE_SHAPES=$(basename $(2)).shapes openroad -exit -no_splash -no_init -threads 2 flow/common/picture.tcl
	klayout -zz -r flow/common/picture.py -rd shapes=$(basename $(2)).shapes -rd png=$(2) -rd width=360
endef

# tile
tile-synth:
	$(ORFS) $(TILE_FLOW) synth

tile-floorplan: tile-synth
	$(ORFS) $(TILE_FLOW) floorplan

tile-place: tile-floorplan
	$(ORFS) $(TILE_FLOW) place
	$(ORFS) $(TILE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=3_place_timing run
	$(call picture,$(TILE_RESULTS)/3_place.odb,build/tok_tile/tok_tile_lanes$(LANES)_place.png)

tile-cts: tile-place
	$(ORFS) $(TILE_FLOW) cts

tile-route: tile-cts
	$(ORFS) $(TILE_FLOW) route

tile-final: tile-route
	$(ORFS) $(TILE_FLOW) finish
	$(call picture,$(TILE_RESULTS)/6_final.odb,build/tok_tile/tok_tile_lanes$(LANES)_final.png)

# Timing views for the top, one session a corner, then the abstract.
tile-views: tile-final
	for view in fast typical slow; do \
		$(ORFS) $(TILE_FLOW) TOK_VIEW=$$view RUN_SCRIPT=$(CURDIR)/flow/tok_tile/views.tcl \
			RUN_LOG_NAME_STEM=views_$$view run || exit 1; \
	done

# top
top-synth:
	$(ORFS) $(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v

# The top starts from the routed tile's abstract and timing views.
top-floorplan: top-synth tile-views
	$(ORFS) $(TOP_FLOW) floorplan

top-place: top-floorplan
	$(ORFS) $(TOP_FLOW) place
	$(ORFS) $(TOP_FLOW) RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=3_place_timing run
	$(call plan_picture,$(TOP_RESULTS)/3_place.odb,build/tok_top/tok_top_place.png)

top-cts: top-place
	$(ORFS) $(TOP_FLOW) cts

top-route: top-cts
	$(ORFS) $(TOP_FLOW) route

top-final: top-route
	$(ORFS) $(TOP_FLOW) finish
	$(call plan_picture,$(TOP_RESULTS)/6_final.odb,build/tok_top/tok_top_final.png)

# Setup ECO on the routed top, as variant eco: threshold swaps on the paths
# within the margin, then the stock final report and GDS.
TOP_ECO_FLOW = DESIGN_CONFIG=flow/tok_top/config.mk WORK_HOME=build/tok_top FLOW_VARIANT=eco \
	TILE_RESULTS=$(TILE_RESULTS) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"
TOP_ECO_RESULTS = build/tok_top/results/asap7/tok_top/eco

top-eco: top-final
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/5_route.spef
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_ECO_RESULTS)/
	$(ORFS) $(TOP_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/tok_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(ORFS) $(TOP_ECO_FLOW) do-6_report do-gds
	$(call plan_picture,$(TOP_ECO_RESULTS)/6_final.odb,build/tok_top/tok_top_final.png)

# The top's picture again from a routed database, of this or any other run,
# without running the flow.
PICTURE_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb
PICTURE_PNG ?= build/tok_top/tok_top_final.png

top-picture:
	$(call plan_picture,$(PICTURE_ODB),$(PICTURE_PNG))

# Bump feed points for the drop analysis, from the top's grid.
bumps:
	BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_TOML=signoff/tok_top.bumps.toml \
		openroad -exit -no_splash -no_init flow/tok_top/bumps.tcl

# The committed bump sources must be those of the grid just built.
bumps-check:
	BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_TOML=build/tok_top/bumps.toml \
		openroad -exit -no_splash -no_init flow/tok_top/bumps.tcl
	diff signoff/tok_top.bumps.toml build/tok_top/bumps.toml

# floorplan and scan targets on the placed designs
check-floorplan:
	CHECK_ODB=$(TILE_RESULTS)/3_place.odb CHECK_CONFIG=flow/tok_tile/config.mk \
		openroad -exit -no_splash -no_init flow/check_floorplan.tcl
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_TILE_ODB=$(TILE_RESULTS)/3_place.odb CHECK_CONFIG=flow/tok_top/config.mk \
		openroad -exit -no_splash -no_init flow/check_floorplan.tcl
