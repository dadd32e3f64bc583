# Hand-off views for chip integration, from the final databases of make signoff

HANDOFF = build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_FAILED = $(HANDOFF)/logs/failed
HANDOFF_OPENROAD = openroad -exit -no_splash -no_init -threads $(NUM_CORES)
HANDOFF_STA = sta -no_splash -exit -threads $(NUM_CORES)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Runs that built the databases, by their names in the run table
HANDOFF_TILE_RUN ?= unnamed
HANDOFF_TOP_RUN ?= unnamed

# Parasitics: sign-off's own extraction, one file a corner. With
# HANDOFF_SPEF=flow the flow's final extraction stands for every corner.
HANDOFF_SPEF ?= signoff
SIGNOFF_OUT = build/signoff

# Kit Liberty of each corner, every threshold flavour, for the scripts
KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty = $(foreach vt,LVT RVT SLVT,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export KIT_LIBERTY_SS = $(call kit_liberty,SS)
export KIT_LIBERTY_TT = $(call kit_liberty,TT)
export KIT_LIBERTY_FF = $(call kit_liberty,FF)
export SRAM_LIBERTY = $(KIT_LIB)/fakeregfile_64x64.lib
KIT_LEFS = $(CELL_LEFS) $(PLATFORM_LEF)/fakeregfile_64x64.lef

# Sign-off's corner names and the views' names for them
HANDOFF_CORNERS = SS:slow TT:typical FF:fast

ifeq ($(HANDOFF_SPEF),flow)
tile_spef = $(TILE_RESULTS)/6_final.spef
top_spef = $(TOP_ECO_RESULTS)/6_final.spef
else
tile_spef = $(SIGNOFF_OUT)/tok_tile/parasitics/$(1).spef
top_spef = $(SIGNOFF_OUT)/tok_top/parasitics/$(1).spef
endif

HANDOFF_INPUTS = $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/tok_tile.lef \
	$(foreach view,slow typical fast,$(TILE_RESULTS)/tok_tile_$(view).lib) \
	$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds \
	$(sort $(foreach corner,SS TT FF,$(call tile_spef,$(corner)) $(call top_spef,$(corner))))

.PHONY: handoff handoff-upf-cases

# Every step runs and logs to $(HANDOFF_LOGS). A step that fails is listed in
# $(HANDOFF_FAILED), and the target fails at the end if any did.
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef \
		$(HANDOFF)/sdc $(HANDOFF)/upf
	touch $(HANDOFF_FAILED)

# inputs
	for file in $(HANDOFF_INPUTS); do \
		test -s $$file || { echo "missing $$file"; echo "input $$file" >> $(HANDOFF_FAILED); }; \
	done

# GDS
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/gds/tok_tile.gds || echo gds_tile >> $(HANDOFF_FAILED)
	$(HANDOFF_PYTHON) flow/handoff/merge_gds.py $(TOP_ECO_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.gds \
		$(HANDOFF)/gds/tok_top.gds > $(HANDOFF_LOGS)/gds_top.log 2>&1 || echo gds_top >> $(HANDOFF_FAILED)

# LEF and netlists
	cp $(TILE_RESULTS)/tok_tile.lef $(HANDOFF)/lef/tok_tile.lef || echo lef_tile >> $(HANDOFF_FAILED)
	HANDOFF_ODB=$(TILE_RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF) \
		$(HANDOFF_OPENROAD) flow/handoff/netlist.tcl > $(HANDOFF_LOGS)/netlist_tile.log 2>&1 \
		|| echo netlist_tile >> $(HANDOFF_FAILED)
	HANDOFF_ODB=$(TOP_ECO_RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF) HANDOFF_ABSTRACT=$(HANDOFF)/lef/tok_top.lef \
		$(HANDOFF_OPENROAD) flow/handoff/netlist.tcl > $(HANDOFF_LOGS)/netlist_top.log 2>&1 \
		|| echo netlist_top >> $(HANDOFF_FAILED)

# SPEF
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; \
		cp $(call tile_spef,$$corner) $(HANDOFF)/spef/tok_tile_$$corner.spef \
			|| echo spef_tile_$$corner >> $(HANDOFF_FAILED); \
		cp $(call top_spef,$$corner) $(HANDOFF)/spef/tok_top_$$corner.spef \
			|| echo spef_top_$$corner >> $(HANDOFF_FAILED); \
	done

# Liberty, the tile's as the flow wrote it and the top's one corner a session
	for pair in $(HANDOFF_CORNERS); do \
		view=$${pair##*:}; \
		cp $(TILE_RESULTS)/tok_tile_$$view.lib $(HANDOFF)/lib/ || echo lib_tile_$$view >> $(HANDOFF_FAILED); \
	done
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%%:*}; view=$${pair##*:}; \
		HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view HANDOFF_ODB=$(TOP_ECO_RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF) \
			$(HANDOFF_OPENROAD) flow/handoff/top_view.tcl > $(HANDOFF_LOGS)/lib_top_$$view.log 2>&1 \
			|| echo lib_top_$$view >> $(HANDOFF_FAILED); \
	done

# SDC and UPF, as sign-off reads them
	cp constraints/tok_tile.func.sdc constraints/tok_tile.shift.sdc constraints/tok_top.func.sdc \
		constraints/tok_top.shift.sdc $(HANDOFF)/sdc/ || echo sdc >> $(HANDOFF_FAILED)
	cp upf/tok_tile.upf upf/tok_top.upf $(HANDOFF)/upf/ || echo upf >> $(HANDOFF_FAILED)

# read-back
	$(HANDOFF_PYTHON) flow/handoff/read_gds.py $(HANDOFF)/gds/tok_tile.gds $(HANDOFF)/gds/tok_top.gds \
		> $(HANDOFF_LOGS)/read_gds.log 2>&1 || echo read_gds >> $(HANDOFF_FAILED)
	for level in tile top; do \
		case $$level in tile) odb=$(TILE_RESULTS)/6_final.odb;; top) odb=$(TOP_ECO_RESULTS)/6_final.odb;; esac; \
		HANDOFF_LEVEL=tok_$$level HANDOFF_LEFS="$(KIT_LEFS)" HANDOFF_OUT=$(HANDOFF) \
			$(HANDOFF_OPENROAD) flow/handoff/read_lef.tcl > $(HANDOFF_LOGS)/read_lef_$$level.log 2>&1 \
			|| echo read_lef_$$level >> $(HANDOFF_FAILED); \
		HANDOFF_LEVEL=tok_$$level HANDOFF_ODB=$$odb \
			$(HANDOFF_OPENROAD) flow/handoff/read_database.tcl > $(HANDOFF_LOGS)/read_database_$$level.log 2>&1 \
			|| echo read_database_$$level >> $(HANDOFF_FAILED); \
	done

# UPF against the final databases. OpenROAD's read_upf is not used: it takes
# only part of UPF 2.1 and stops at upf_version, before the supply network and
# power states, so flow/handoff/read_upf.tcl reads the files itself.
	HANDOFF_LEVEL=tok_tile HANDOFF_ODB=$(TILE_RESULTS)/6_final.odb HANDOFF_UPF=$(HANDOFF)/upf/tok_tile.upf \
		$(HANDOFF_OPENROAD) flow/handoff/read_upf.tcl > $(HANDOFF_LOGS)/read_upf_tile.log 2>&1 \
		|| echo read_upf_tile >> $(HANDOFF_FAILED)
	HANDOFF_LEVEL=tok_top HANDOFF_ODB=$(TOP_ECO_RESULTS)/6_final.odb HANDOFF_UPF=$(HANDOFF)/upf/tok_top.upf \
		HANDOFF_UPF_MASTER=tok_tile $(HANDOFF_OPENROAD) flow/handoff/read_upf.tcl > $(HANDOFF_LOGS)/read_upf_top.log 2>&1 \
		|| echo read_upf_top >> $(HANDOFF_FAILED)
	for level in tile top; do \
		for mode in func shift; do \
			HANDOFF_LEVEL=tok_$$level HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF) $(HANDOFF_STA) flow/handoff/read_sdc.tcl \
				> $(HANDOFF_LOGS)/read_sdc_$${level}_$$mode.log 2>&1 || echo read_sdc_$${level}_$$mode >> $(HANDOFF_FAILED); \
		done; \
	done

# views against the routed levels, one corner a session
	for level in tile top; do \
		for pair in $(HANDOFF_CORNERS); do \
			corner=$${pair%%:*}; view=$${pair##*:}; \
			HANDOFF_LEVEL=tok_$$level HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view HANDOFF_SIDE=routed HANDOFF_OUT=$(HANDOFF) \
				$(HANDOFF_STA) flow/handoff/boundary.tcl > $(HANDOFF_LOGS)/routed_$${level}_$$corner.log 2>&1 \
				|| echo routed_$${level}_$$corner >> $(HANDOFF_FAILED); \
			HANDOFF_LEVEL=tok_$$level HANDOFF_CORNER=$$corner HANDOFF_VIEW=$$view HANDOFF_SIDE=view HANDOFF_OUT=$(HANDOFF) \
				$(HANDOFF_STA) flow/handoff/boundary.tcl > $(HANDOFF_LOGS)/view_$${level}_$$corner.log 2>&1 \
				|| echo view_$${level}_$$corner >> $(HANDOFF_FAILED); \
		done; \
	done
	HANDOFF_OUT=$(HANDOFF) tclsh flow/handoff/compare.tcl > $(HANDOFF_LOGS)/compare.log 2>&1 \
		|| echo compare >> $(HANDOFF_FAILED)

# log and manifest
	for log in read_gds $(foreach level,tile top,read_lef_$(level) read_database_$(level) read_upf_$(level) \
			read_sdc_$(level)_func read_sdc_$(level)_shift) $(foreach level,tile top,$(foreach corner,SS TT FF, \
			routed_$(level)_$(corner) view_$(level)_$(corner))) compare; do \
		echo "== $$log"; cat $(HANDOFF_LOGS)/$$log.log; echo; \
	done > $(HANDOFF)/readback.log
	HANDOFF_OUT=$(HANDOFF) HANDOFF_TILE_RUN=$(HANDOFF_TILE_RUN) HANDOFF_TOP_RUN=$(HANDOFF_TOP_RUN) \
		HANDOFF_SPEF=$(HANDOFF_SPEF) tclsh flow/handoff/manifest.tcl > $(HANDOFF_LOGS)/manifest.log 2>&1 \
		|| echo manifest >> $(HANDOFF_FAILED)
	test ! -s $(HANDOFF_FAILED) || { echo "handoff FAIL:" `cat $(HANDOFF_FAILED)`; exit 1; }
	@echo "handoff PASS: $(HANDOFF)/MANIFEST.tsv"

# The UPF read-back on spoilt copies of the UPF (tests/cases), each of which must
# fail with its own message: a misspelt option in the tile's stops the read, and
# wrong tile instance names in the top's are found in the database.
handoff-upf-cases:
	mkdir -p $(HANDOFF_LOGS)
	! HANDOFF_LEVEL=tok_tile HANDOFF_ODB=$(TILE_RESULTS)/6_final.odb HANDOFF_UPF=tests/cases/tok_tile_bad_option.upf \
		$(HANDOFF_OPENROAD) flow/handoff/read_upf.tcl > $(HANDOFF_LOGS)/tok_tile_bad_option.log 2>&1
	grep "FAIL .*unknown option -primary_ground_nett" $(HANDOFF_LOGS)/tok_tile_bad_option.log
	! HANDOFF_LEVEL=tok_top HANDOFF_ODB=$(TOP_ECO_RESULTS)/6_final.odb HANDOFF_UPF=tests/cases/tok_top_bad_element.upf \
		HANDOFF_UPF_MASTER=tok_tile $(HANDOFF_OPENROAD) flow/handoff/read_upf.tcl > $(HANDOFF_LOGS)/tok_top_bad_element.log 2>&1
	grep "FAIL  PD_TOK elements: 0 of 8" $(HANDOFF_LOGS)/tok_top_bad_element.log
