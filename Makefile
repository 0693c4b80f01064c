include flow/settings.mk
include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

HASH_DIR = $(BUILD_DIR)/hash
LOG_DIR = $(BUILD_DIR)/logs
FLOORPLAN_DB = $(BUILD_DIR)/floorplan/floorplan.odb
SCAN_DB = $(BUILD_DIR)/scan/scan.odb
GRID_DB = $(BUILD_DIR)/grid/grid.odb
SPARES_DB = $(BUILD_DIR)/spares/spares.odb
PLACE_DB = $(BUILD_DIR)/place/place.odb
CLONE_DB = $(BUILD_DIR)/clone/clone.odb
CTS_DB = $(BUILD_DIR)/cts/cts.odb
ROUTE_DB = $(BUILD_DIR)/route/route.odb
ECO_DB = $(BUILD_DIR)/eco/eco.odb
FINAL_DB = $(BUILD_DIR)/final/final.odb
FINAL_DEF = $(BUILD_DIR)/final/final.def
FINAL_GDS = $(BUILD_DIR)/final/final.gds
FILL_GDS = $(BUILD_DIR)/fill/fill.gds
PICTURE = $(BUILD_DIR)/picture/placed.png
RELEASE_DIR = build/releases

# FUNCTIONAL ECO
# With ECO_CHANGE set, the routed layout is the released one with the change
# made on it. The released layout is rebuilt in BASE_DIR from the RTL as it
# was, which the change's patch gives back when applied in reverse, and the
# change edits its final database. The change's stage copies the released
# placed and floorplan DEFs, which the floorplan check and the early sign-off
# then read.
ifneq ($(ECO_CHANGE),)
BASE_DIR ?= build/$(DESIGN).base
BASE_RTL_DIR = $(BASE_DIR)/rtl
BASE_RTL_FILES = $(patsubst rtl/%,$(BASE_RTL_DIR)/%,$(RTL_FILES))
BASE_FINAL_DB = $(BASE_DIR)/final/final.odb
PLACED_STAGE = $(ROUTE_DB)
# The released synthesis netlist with the change's cones, which the layout
# now implements.
ECO_NETLIST = $(BUILD_DIR)/route/synth.v
SIGNOFF_CONFIG = $(ECO_CHANGE)/$(DESIGN).toml
SLACK_REPORT ?= $(BUILD_DIR)/final/timing.rpt
else ifneq ($(METAL_CHANGE),)
# METAL-ONLY CHANGE
# The routed layout is the release's own, rebuilt from its commit, with the
# change wired on its spare cells. The release's placed and floorplan DEFs,
# clone table and routed database come along for the checks that read them.
BASE_DIR = $(RELEASE_DIR)/$(METAL_CHANGE_RELEASE)/build/$(DESIGN)
BASE_FINAL_GDS = $(BASE_DIR)/final/final.gds
# The release's synthesis netlist with the change's gates, which the layout
# implements.
CHANGE_NETLIST = $(BUILD_DIR)/eco/synth.v
BASE_FILL_GDS = $(BASE_DIR)/fill/fill.gds
PLACED_STAGE = $(ECO_DB)
SIGNOFF_CONFIG = $(METAL_CHANGE)/$(DESIGN).toml
SLACK_REPORT ?= $(BUILD_DIR)/final/timing.rpt
else
PLACED_STAGE = $(CLONE_DB)
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SLACK_REPORT ?= $(BUILD_DIR)/$(SLACK_STAGE)/timing.rpt
endif
PLACED_DEF = $(BUILD_DIR)/clone/clone.def
ROUTED_PICTURE = $(BUILD_DIR)/picture/routed.png
EARLY_DIR = build/signoff/$(DESIGN).early
SIGNOFF_DIR = build/signoff/$(DESIGN)
STREAM_RUN = klayout -zz

# STAGE INPUTS
# A stage runs again only when the content of its inputs or the values of its
# settings change: each hash file is rewritten only when it differs.
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc $(SYNTHESIS_SCRIPT)
SYNTH_SETTINGS = DESIGN RTL_DEFINES THREADS SYNTH_KEEP_MODULES SLOW_LIB_FILES MACRO_SLOW_LIB_FILES TECH_LEF CELL_LEF MACRO_LEF SYNTH_DONT_USE_CELLS CLOCK_GATE_CELL SYNTH_BLACKBOXES
ifneq ($(ECO_CHANGE),)
export SYNTH_LIKE = $(BASE_DIR)/synth/choices.txt
SYNTH_INPUTS += $(SYNTH_LIKE)
endif
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/floorplan.tcl flow/load.tcl
FLOORPLAN_SETTINGS = SITE CORE_UTILIZATION CORE_ASPECT CORE_SIZE CORE_MARGIN MACRO_HALO MACRO_WEST_OFFSET MACRO_SPACING MACRO_NORTH_ROW MACRO_SOUTH_ROW TRANSMIT_PINS TRANSMIT_WINDOW CLOCK_PINS RECEIVE_PINS RECEIVE_WINDOW WEST_PINS PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_INPUTS = $(FLOORPLAN_DB) flow/scan.tcl flow/load.tcl $(LAYOUT_SETUP)
SCAN_SETTINGS = SCAN_ENABLE_PORT
GRID_INPUTS = $(SCAN_DB) flow/power_grid.tcl flow/load.tcl $(LAYOUT_SETUP)
GRID_SETTINGS = RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH MACRO_STRAP_M5_WIDTH MACRO_STRAP_M5_PITCH STRAP_TM1_WIDTH STRAP_TM1_PITCH MACRO_HALO
SPARES_INPUTS = $(GRID_DB) flow/spares.tcl flow/load.tcl $(LAYOUT_SETUP)
SPARES_SETTINGS = SPARE_PREFIX SPARE_DISTANCE SPARE_ROW_A SPARE_ROW_B SPARE_TIE SPARE_TIE_HIGH SPARE_AREA_LIMIT SPARE_ISLANDS TIE_GROUP
PLACE_INPUTS = $(SPARES_DB) flow/place.tcl flow/ties.tcl flow/load.tcl $(FUNC_SDC) constraints/common.sdc $(LAYOUT_SETUP)
PLACE_SETTINGS = SRAM_CLOCK_ADVANCE LANE_BANDS UNIT_PREFIX MACRO_NORTH_ROW MACRO_HALO PLACE_DENSITY SETUP_MARGIN DONT_USE_CELLS WIRE_RC_FILE SPARE_PREFIX TIE_GROUP TIE_DISTANCE
CLONE_INPUTS = $(PLACE_DB) flow/clone.tcl flow/ties.tcl flow/load.tcl $(LAYOUT_SETUP)
CLONE_SETTINGS = SRAM_CLOCK_ADVANCE SPARE_PREFIX TIE_GROUP TIE_DISTANCE CLONE_SINK_LIMIT PORT_BUFFER SETUP_MARGIN SCAN_SYNCHRONIZER_INPUTS SCAN_CHAINS SCAN_AXI_CHAINS CORE_CLOCK_PORT AXI_CLOCK_PORT
CTS_INPUTS = $(CLONE_DB) flow/cts.tcl flow/ties.tcl flow/load.tcl $(FUNC_SDC) constraints/common.sdc $(LAYOUT_SETUP)
CTS_SETTINGS = SRAM_CLOCK_ADVANCE SRAM_CLOCK_TOLERANCE SRAM_CLOCK_BUFFER SRAM_CLOCK_ROUNDS FAST_LIB_FILES MACRO_FAST_LIB_FILES MAX_FANOUT CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_ROOT_BUFFER CTS_BUFFERS CTS_LEAF_BUFFERS CTS_TOOL_OPTIONS CTS_SMALL_BUFFER CLOCK_DELAY_BUFFER CLOCK_DELAY_LIMIT CLOCK_BALANCE_TOLERANCE CLOCK_GATE_CELL ROUTE_SETUP_MARGIN HOLD_MARGIN MACRO_HOLD_UNCERTAINTY
ROUTE_INPUTS = $(CTS_DB) flow/route.tcl flow/ties.tcl flow/load.tcl $(FUNC_SDC) constraints/common.sdc $(LAYOUT_SETUP)
ROUTE_SETTINGS = ROUTE_SETUP_MARGIN ROUTE_DESIGN_REPAIR HOLD_MARGIN MACRO_HOLD_UNCERTAINTY ROUTING_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN DETAILED_ROUTE_ITERATIONS
ifneq ($(ECO_CHANGE),)
ROUTE_INPUTS = $(BASE_FINAL_DB) $(BASE_DIR)/final/final.v $(BASE_DIR)/clone/clone_report.txt $(BASE_DIR)/clone/scan_chains.rpt $(BASE_DIR)/clone/clone.def $(BASE_DIR)/scan/scan.def \
    $(SYNTH_NETLIST) $(BASE_DIR)/synth/synth.v scripts/eco_cones.py scripts/eco_netlist.py $(ECO_CHANGE)/eco.tcl $(ECO_CHANGE)/registers.txt flow/load.tcl $(FUNC_SDC) constraints/common.sdc $(LAYOUT_SETUP)
ROUTE_SETTINGS = ECO_CHANGE ECO_BUFFER BASE_DIR PLACE_DENSITY ROUTE_SETUP_MARGIN CELL_LEF MACRO_LEF SLOW_LIB_FILES FAST_LIB_FILES MACRO_SLOW_LIB_FILES MACRO_FAST_LIB_FILES FILL_CELLS SCAN_ENABLE_PORT CORE_CLOCK_PORT AXI_CLOCK_PORT MAX_FANOUT CLONE_SINK_LIMIT CLOCK_GATE_CELL DETAILED_ROUTE_ITERATIONS
endif
ifeq ($(METAL_CHANGE),)
ECO_INPUTS = $(ROUTE_DB) flow/eco.tcl flow/load.tcl $(FUNC_SDC) constraints/common.sdc $(LAYOUT_SETUP)
ECO_SETTINGS = ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN TEST_MODE_PORT MACRO_HOLD_UNCERTAINTY RCX_RULES TECH_LEF DETAILED_ROUTE_ITERATIONS
else
SPARE_PLAN_INPUTS = $(RTL_FILES) $(METAL_CHANGE)/change.patch $(METAL_CHANGE)/base_rtl.sha256 $(BASE_DIR)/final/final.def $(BASE_DIR)/final/final.v $(BASE_DIR)/synth/synth.v $(BASE_DIR)/clone/scan_chains.rpt $(METAL_CHANGE)/logic.txt scripts/spare_change_plan.py scripts/netlist_signals.py scripts/change_netlist.py
ECO_INPUTS = $(BASE_DIR)/final/final.odb $(SPARE_PLAN_INPUTS) $(METAL_CHANGE)/mapping.txt $(METAL_CHANGE)/spares_used.txt flow/spare_change.tcl flow/load.tcl $(FUNC_SDC) constraints/common.sdc $(LAYOUT_SETUP)
ECO_SETTINGS = METAL_CHANGE METAL_CHANGE_RELEASE MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_PREFIX MAX_FANOUT CORE_CLOCK_PORT SCAN_ENABLE_PORT SLOW_LIB_FILES FAST_LIB_FILES MACRO_HOLD_UNCERTAINTY DETAILED_ROUTE_ITERATIONS
endif
FINAL_INPUTS = $(ECO_DB) flow/final.tcl flow/load.tcl $(FUNC_SDC) constraints/common.sdc $(LAYOUT_SETUP)
FINAL_SETTINGS = FILL_CELLS RCX_RULES MACRO_HOLD_UNCERTAINTY
GDS_INPUTS = $(FINAL_DEF) flow/gds.py
GDS_SETTINGS = CELL_GDS MACRO_GDS LAYER_MAP
FILL_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
FILL_PROCEDURES = $(FILL_KIT)/scripts/filler.py $(foreach area,ActGatP Metal TopMetal,$(FILL_KIT)/macros/sg13g2_filler_$(area).lym)
FILL_INPUTS = $(FINAL_GDS) $(FINAL_DEF) flow/fill.py $(FILL_PROCEDURES) $(if $(METAL_CHANGE),$(BASE_FILL_GDS))
FILL_SETTINGS = MACRO_LEF

define stage_hash
$(HASH_DIR)/$(1).sha: FORCE $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $$($(2)_INPUTS); $$(foreach v,$$($(2)_SETTINGS),echo '$$(v)=$$($$(v))';) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
# The previous stage's result is hashed once it is rebuilt, or the next call
# would see new content and run the stage a second time.
$(eval $(call stage_hash,synth,SYNTH,$(if $(ECO_CHANGE),base)))
$(eval $(call stage_hash,floorplan,FLOORPLAN,$(SYNTH_NETLIST)))
$(eval $(call stage_hash,scan,SCAN,$(FLOORPLAN_DB)))
$(eval $(call stage_hash,grid,GRID,$(SCAN_DB)))
$(eval $(call stage_hash,spares,SPARES,$(GRID_DB)))
$(eval $(call stage_hash,place,PLACE,$(SPARES_DB)))
$(eval $(call stage_hash,clone,CLONE,$(PLACE_DB)))
$(eval $(call stage_hash,cts,CTS,$(CLONE_DB)))
$(eval $(call stage_hash,route,ROUTE,$(if $(ECO_CHANGE),base $(SYNTH_NETLIST),$(CTS_DB))))
$(eval $(call stage_hash,eco,ECO,$(if $(METAL_CHANGE),$(BASE_FINAL_GDS),$(ROUTE_DB))))
$(eval $(call stage_hash,final,FINAL,$(ECO_DB)))
$(eval $(call stage_hash,gds,GDS,$(FINAL_DB)))
$(eval $(call stage_hash,fill,FILL,$(FINAL_GDS) $(if $(METAL_CHANGE),$(BASE_FILL_GDS))))

.PHONY: all synth floorplan scan grid spares place clone cts route final gds fill check-fill fill-case density-table fill-timing picture routed-picture spares-picture survivors survivors-prove survivors-compact early signoff check-floorplan check-slack check-route check-clones check-spares scan-shift equivalence views check-views stages topmetal2 antenna-case strict-antenna reset-x access-check bench-run model-check cases-check bench ci clean FORCE
all: gds

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(HASH_DIR)/synth.sha
	@mkdir -p $(LOG_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(LOG_DIR)/synth.log

# LAYOUT STAGES
floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(HASH_DIR)/floorplan.sha $(SYNTH_NETLIST)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log

scan: $(SCAN_DB)
$(SCAN_DB): $(HASH_DIR)/scan.sha $(FLOORPLAN_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/scan.log

grid: $(GRID_DB)
$(GRID_DB): $(HASH_DIR)/grid.sha $(SCAN_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/power_grid.tcl 2>&1 | tee $(LOG_DIR)/grid.log

spares: $(SPARES_DB)
$(SPARES_DB): $(HASH_DIR)/spares.sha $(GRID_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/spares.tcl 2>&1 | tee $(LOG_DIR)/spares.log

place: $(PLACE_DB)
$(PLACE_DB): $(HASH_DIR)/place.sha $(SPARES_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log

clone: $(CLONE_DB)
$(CLONE_DB): $(HASH_DIR)/clone.sha $(PLACE_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/clone.tcl 2>&1 | tee $(LOG_DIR)/clone.log

cts: $(CTS_DB)
$(CTS_DB): $(HASH_DIR)/cts.sha $(CLONE_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log

route: $(ROUTE_DB)
ifeq ($(ECO_CHANGE),)
$(ROUTE_DB): $(HASH_DIR)/route.sha $(CTS_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/route.tcl 2>&1 | tee $(LOG_DIR)/route.log
else
# The change's cones come from the new synthesis netlist, and its script
# edits the released final database into this build's routed one.
$(ROUTE_DB): $(HASH_DIR)/route.sha $(SYNTH_NETLIST)
	@mkdir -p $(LOG_DIR) $(@D)
	python3 scripts/eco_cones.py --synth $(SYNTH_NETLIST) --layout $(BASE_DIR)/final/final.v \
	    --registers $(ECO_CHANGE)/registers.txt --lef $(CELL_LEF) $(MACRO_LEF) \
	    --liberty $(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES) --out $(@D)/cones.txt 2>&1 | tee $(LOG_DIR)/cones.log
	python3 scripts/eco_netlist.py --netlist $(BASE_DIR)/synth/synth.v --cones $(@D)/cones.txt \
	    --lef $(CELL_LEF) $(MACRO_LEF) --liberty $(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES) --out $(ECO_NETLIST) 2>&1 | tee $(LOG_DIR)/eco_netlist.log
	BASE_DIR=$(BASE_DIR) ECO_CONES=$(@D)/cones.txt $(LAYOUT_RUN) $(ECO_CHANGE)/eco.tcl 2>&1 | tee $(LOG_DIR)/route.log
	@test -s $@
	mkdir -p $(BUILD_DIR)/scan && cp $(BASE_DIR)/scan/scan.def $(BUILD_DIR)/scan/scan.def
	cp $(BASE_DIR)/clone/clone.def $(PLACED_DEF)

# The released RTL is the change's patch applied in reverse, and must hash as
# the released files did.
.PHONY: base base-rtl
base-rtl: $(BASE_RTL_DIR)/rtl.sha256
$(BASE_RTL_DIR)/rtl.sha256: $(RTL_FILES) $(ECO_CHANGE)/change.patch $(ECO_CHANGE)/base_rtl.sha256
	rm -rf $(BASE_RTL_DIR) && mkdir -p $(BASE_RTL_DIR)
	cp $(RTL_FILES) $(BASE_RTL_DIR)/
	patch -R -s -p2 -d $(BASE_RTL_DIR) < $(ECO_CHANGE)/change.patch
	cd $(BASE_RTL_DIR) && sha256sum -c --quiet $(abspath $(ECO_CHANGE)/base_rtl.sha256)
	cd $(BASE_RTL_DIR) && sha256sum $(notdir $(RTL_FILES)) > $(@F)

base: $(BASE_RTL_DIR)/rtl.sha256
	$(MAKE) --no-print-directory BUILD_DIR=$(BASE_DIR) SYNTH_DIR=$(BASE_DIR)/synth SYNTH_NETLIST=$(BASE_DIR)/synth/synth.v \
	    RTL_FILES="$(BASE_RTL_FILES)" ECO_CHANGE= SYNTH_LIKE= final
endif

.PHONY: eco eco-test spare-plan
eco: $(ECO_DB)
ifeq ($(METAL_CHANGE),)
$(ECO_DB): $(HASH_DIR)/eco.sha $(ROUTE_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log
else
# The spares are chosen again from the release's layout, and must be the
# ones that the change's committed map names.
SPARE_PLAN = python3 scripts/spare_change_plan.py --def $(BASE_DIR)/final/final.def --netlist $(BASE_DIR)/final/final.v \
    --liberty $(SLOW_LIB_FILES) --change $(METAL_CHANGE)/logic.txt --prefix $(SPARE_PREFIX) --fanout $(MAX_FANOUT) \
    --clock $(CORE_CLOCK_PORT) --scan-enable $(SCAN_ENABLE_PORT) --chains $(BASE_DIR)/clone/scan_chains.rpt
$(ECO_DB): $(HASH_DIR)/eco.sha $(BASE_FINAL_GDS)
	@mkdir -p $(LOG_DIR) $(@D) $(BUILD_DIR)/clone $(BUILD_DIR)/scan $(BUILD_DIR)/route
	rm -rf $(@D)/base_rtl && mkdir -p $(@D)/base_rtl && cp $(RTL_FILES) $(@D)/base_rtl/
	patch -R -s -p2 -d $(@D)/base_rtl < $(METAL_CHANGE)/change.patch
	cd $(@D)/base_rtl && sha256sum -c --quiet $(abspath $(METAL_CHANGE)/base_rtl.sha256)
	cd $(RELEASE_DIR)/$(METAL_CHANGE_RELEASE)/rtl && sha256sum -c --quiet $(abspath $(METAL_CHANGE)/base_rtl.sha256)
	$(SPARE_PLAN) --out $(@D)/mapping.txt --used $(@D)/spares_used.txt --chain-report $(@D)/scan_chains.rpt 2>&1 | tee $(LOG_DIR)/spare_plan.log
	diff $(METAL_CHANGE)/mapping.txt $(@D)/mapping.txt
	diff $(METAL_CHANGE)/spares_used.txt $(@D)/spares_used.txt
	cp $(BASE_DIR)/clone/clone.def $(BASE_DIR)/clone/clone_report.txt $(BASE_DIR)/clone/timing.rpt $(BUILD_DIR)/clone/
	cp $(@D)/scan_chains.rpt $(BUILD_DIR)/clone/scan_chains.rpt
	cp $(BASE_DIR)/scan/scan.def $(BUILD_DIR)/scan/
	cp $(BASE_DIR)/route/route.odb $(BASE_DIR)/route/route.def $(BUILD_DIR)/route/
	python3 scripts/change_netlist.py --netlist $(BASE_DIR)/synth/synth.v --liberty $(SLOW_LIB_FILES) \
	    --change $(METAL_CHANGE)/logic.txt --map $(METAL_CHANGE)/mapping.txt --clock $(CORE_CLOCK_PORT) \
	    --scan-enable $(SCAN_ENABLE_PORT) --out $(CHANGE_NETLIST) 2>&1 | tee $(LOG_DIR)/change_netlist.log
	SPARE_CHANGE_BASE=$(BASE_DIR)/final/final.odb SPARE_CHANGE_MAP=$(METAL_CHANGE)/mapping.txt \
	    $(LAYOUT_RUN) flow/spare_change.tcl 2>&1 | tee $(LOG_DIR)/eco.log
	@test -s $@

# Writes the change's map and used spares from the release's layout.
spare-plan: $(BASE_FINAL_GDS)
	$(SPARE_PLAN) --out $(METAL_CHANGE)/mapping.txt --used $(METAL_CHANGE)/spares_used.txt --chain-report /dev/null

$(BASE_FINAL_GDS): $(RELEASE_DIR)/$(METAL_CHANGE_RELEASE)/Makefile FORCE
	@mkdir -p $(LOG_DIR)
	$(RELEASE_ENV) $(MAKE) --no-print-directory -C $(RELEASE_DIR)/$(METAL_CHANGE_RELEASE) gds 2>&1 | tee $(LOG_DIR)/release_$(METAL_CHANGE_RELEASE).log
	@test -s $@

# The release's filled GDS, whose Activ and GatPoly fill the change keeps,
# since they lie on the base masks. A release with a fill stage draws it with
# its own flow. One delivered before fill existed is filled by this flow.
$(BASE_FILL_GDS): $(BASE_FINAL_GDS) $(RELEASE_DIR)/$(METAL_CHANGE_RELEASE)/Makefile $(if $(shell grep -s '^fill:' $(RELEASE_DIR)/$(METAL_CHANGE_RELEASE)/Makefile),,flow/fill.py $(FILL_PROCEDURES))
	@mkdir -p $(LOG_DIR) $(@D)
	if grep -q '^fill:' $(RELEASE_DIR)/$(METAL_CHANGE_RELEASE)/Makefile; then \
	    $(RELEASE_ENV) $(MAKE) --no-print-directory -C $(RELEASE_DIR)/$(METAL_CHANGE_RELEASE) fill; \
	else \
	    $(PYTHON_EXE) flow/fill.py --gds $(BASE_FINAL_GDS) --def $(BASE_DIR)/final/final.def --top $(DESIGN) --lef $(MACRO_LEF) \
	        --work $(@D)/work --out $@ --summary $(@D)/fill.rpt; \
	fi 2>&1 | tee $(LOG_DIR)/release_fill.log
	@test -s $@
endif

final: $(FINAL_DB)
$(FINAL_DB): $(HASH_DIR)/final.sha $(ECO_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/final.tcl 2>&1 | tee $(LOG_DIR)/final.log

# GDS
gds: $(FINAL_GDS)
$(FINAL_GDS): $(HASH_DIR)/gds.sha $(FINAL_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(STREAM_RUN) -rd layout_def=$(FINAL_DEF) -rd layout_gds=$@ -r flow/gds.py 2>&1 | tee $(LOG_DIR)/gds.log
	@test -s $@

# FILL
# The kit's fill procedures on scratch copies of the GDS. After a metal-only
# change the base layers' fill is the release's, and the metal fill is drawn
# again.
fill: $(FILL_GDS)
$(FILL_GDS): $(HASH_DIR)/fill.sha $(FINAL_GDS)
	@mkdir -p $(LOG_DIR) $(@D)
	$(PYTHON_EXE) flow/fill.py --gds $(FINAL_GDS) --def $(FINAL_DEF) --top $(DESIGN) --lef $(MACRO_LEF) \
	    --work $(BUILD_DIR)/fill/work --out $@ --summary $(BUILD_DIR)/fill/fill.rpt \
	    $(if $(METAL_CHANGE),--base-fill $(BASE_FILL_GDS)) 2>&1 | tee $(LOG_DIR)/fill.log
	@test -s $@

check-fill: $(FILL_GDS)
	$(PYTHON_EXE) scripts/check_fill.py --gds $(FILL_GDS) --def $(FINAL_DEF) --top $(DESIGN) \
	    --site-lef $(CELL_LEF) --macro-lef $(MACRO_LEF) --report $(BUILD_DIR)/fill/check_fill.rpt 2>&1 | tee $(LOG_DIR)/check_fill.log

# TIMING WITH FILL
# The routed layout is extracted without and with its fill, each fill shape
# taken as grounded metal, which bounds what floating fill adds. Both are
# timed with the libraries that the sign-off reads, the platform's, and the
# added capacitance is priced with the activity of the sign-off run of the
# same layout.
FILL_TIMING_DIR ?= $(BUILD_DIR)/fill
FILL_BOXES_OPTIONS ?=
FILL_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
FILL_SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIB_FILES)
FILL_FAST_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIB_FILES)
fill-timing: $(FILL_GDS)
	@mkdir -p $(LOG_DIR) $(FILL_TIMING_DIR)/timing
	$(PYTHON_EXE) scripts/fill_boxes.py $(FILL_GDS) --top $(DESIGN) --out $(FILL_TIMING_DIR)/fill_boxes.txt $(FILL_BOXES_OPTIONS)
	FILL_THREADS=4 FILL_DIR=$(FILL_TIMING_DIR) FILL_BOXES=$(FILL_TIMING_DIR)/fill_boxes.txt \
	    $(LAYOUT_RUN) flow/fill_parasitics.tcl 2>&1 | tee $(LOG_DIR)/fill_parasitics.log
	python3 scripts/fill_power.py --without $(FILL_TIMING_DIR)/nofill_typ.spef --with $(FILL_TIMING_DIR)/fill_typ.spef \
	    --activity $(FILL_SIGNOFF_DIR)/activity/activity.tcl --signoff-report $(FILL_SIGNOFF_DIR)/report.json --def $(FINAL_DEF) \
	    --clock $(CORE_CLOCK_PORT):6.25 --limit $(FILL_POWER_LIMIT) --report $(FILL_TIMING_DIR)/power.rpt --nets $(FILL_TIMING_DIR)/nets.tsv
	@failed=0; pids=""; for mode in func shift; do for corner in slow fast; do for fill in without with; do \
	    if [ $$corner = slow ]; then liberty="$(FILL_SLOW_LIBERTY)"; else liberty="$(FILL_FAST_LIBERTY)"; fi; \
	    spef=$(FILL_TIMING_DIR)/$$([ $$fill = with ] && echo fill || echo nofill)_$$corner.spef; \
	    sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	    FILL_NETLIST=$(BUILD_DIR)/final/final.v FILL_LIBERTY="$$liberty" FILL_SPEF=$$spef FILL_SDC=$$sdc FILL_MODE=$$mode \
	        FILL_CORNER=$$corner FILL_REPORT=$(FILL_TIMING_DIR)/timing/$${mode}_$${corner}_$$fill.rpt \
	        sta -no_init -no_splash -exit scripts/fill_timing.tcl > $(LOG_DIR)/fill_timing_$${mode}_$${corner}_$$fill.log 2>&1 & \
	    pids="$$pids $$!"; \
	    while [ $$(jobs -r | wc -l) -ge 4 ]; do sleep 5; done; \
	done; done; done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed -eq 0 || { echo "fill-timing: a timing run failed (logs in $(LOG_DIR)/fill_timing_*.log)"; exit 1; }
	python3 scripts/fill_report.py --folder $(FILL_TIMING_DIR)/timing --nets $(FILL_TIMING_DIR)/nets.tsv \
	    --seen $(FILL_TIMING_DIR)/fill_seen.rpt --design $(DESIGN) --out $(FILL_TIMING_DIR)/timing.rpt

# Each density rule of the kit before and after fill, with every layer's
# lowest 800 um window, for the specification's tables.
density-table: $(FILL_GDS)
	$(PYTHON_EXE) scripts/density_table.py --before $(FINAL_GDS) --after $(FILL_GDS) --top $(DESIGN) \
	    --out $(BUILD_DIR)/fill/density.tsv 2>&1 | tee $(LOG_DIR)/density_table.log

# Fill that keeps every keep-out must pass, and each copy that breaks one
# must fail on that fault.
FILL_CASE_DIR = $(BUILD_DIR)/fill_case
FILL_CASES = edge_band:Metal3.fill.in.the topmetal1_band:TopMetal1.fill.in.the activ_in_sram:Activ.fill.inside.an.SRAM \
    metal_in_sram:Metal5.fill.inside.an.SRAM gatpoly_on_row:GatPoly.fill.over.a.standard-cell.row topmetal2:fill.on.134/22 no_topmetal1:no.TopMetal1.fill
fill-case:
	rm -rf $(FILL_CASE_DIR) && mkdir -p $(FILL_CASE_DIR)
	$(PYTHON_EXE) tests/make_fill_case.py $(FILL_CASE_DIR)
	@check() { $(PYTHON_EXE) scripts/check_fill.py --gds $(FILL_CASE_DIR)/$$1.gds --def $(FILL_CASE_DIR)/case.def --top fill_case \
	    --site-lef $(CELL_LEF) --macro-lef $(FILL_CASE_DIR)/case_ram.lef > $(FILL_CASE_DIR)/$$1.log 2>&1; }; \
	check good || { cat $(FILL_CASE_DIR)/good.log; echo "fill-case: FAIL, fill that keeps every keep-out fails"; exit 1; }; \
	for entry in $(FILL_CASES); do \
	    name=$${entry%%:*}; fault=$$(echo "$${entry#*:}" | tr . ' '); \
	    if check $$name; then echo "fill-case: FAIL, the check passes $$name"; exit 1; fi; \
	    grep -q "^FAULT .*$$fault" $(FILL_CASE_DIR)/$$name.log || { cat $(FILL_CASE_DIR)/$$name.log; echo "fill-case: FAIL, $$name fails without '$$fault'"; exit 1; }; \
	done; \
	echo "fill-case: pass, good fill passes and $(words $(FILL_CASES)) broken copies fail"

# PICTURE
picture: $(PICTURE)
$(PICTURE): $(PLACED_STAGE) flow/picture.tcl
	@mkdir -p $(LOG_DIR) $(@D)
	PICTURE=$@ PLACED_DEF=$(PLACED_DEF) $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log
	@test -s $@

routed-picture: $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(FINAL_DB) flow/picture.tcl
	@mkdir -p $(LOG_DIR) $(@D)
	PICTURE=$@ PLACED_DEF=$(FINAL_DEF) PICTURE_WIRES=1 $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/routed_picture.log
	@test -s $@

# The change's used spares and the wires that it added, over the cells of
# the final layout, coloured by layer (Metal1 blue, Metal2 red, Metal3 green,
# Metal4 orange, Metal5 purple).
CHANGE_PICTURE = $(BUILD_DIR)/picture/change.png
.PHONY: change-picture
change-picture: $(CHANGE_PICTURE)
$(CHANGE_PICTURE): $(FINAL_DB) scripts/change_picture.py
	@test -n "$(METAL_CHANGE)" || { echo "change-picture: no metal-only change in this build"; exit 1; }
	@mkdir -p $(@D)
	python3 scripts/change_picture.py --before $(BASE_DIR)/final/final.def --after $(FINAL_DEF) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --used $(SPARES_USED) --report $(BUILD_DIR)/eco/spare_change.rpt \
	    --reach 180 --out $@

# The GDS layers whose shapes differ from the release's stream, which are the
# masks that the change needs. Only the signal metals and their vias may
# differ in a metal-only change.
MASK_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 $(foreach layer,1 2 3 4 5,Metal$(layer).filler)
.PHONY: mask-list
mask-list: $(FILL_GDS)
	@test -n "$(METAL_CHANGE)" || { echo "mask-list: no metal-only change in this build"; exit 1; }
	$(PYTHON_EXE) scripts/gds_layer_diff.py $(BASE_FILL_GDS) $(FILL_GDS) --layers $(PLATFORM_DIR)/sg13g2.lyp \
	    --allowed $(MASK_LAYERS) --report $(BUILD_DIR)/final/mask_list.rpt --threads 4 2>&1 | tee $(LOG_DIR)/mask_list.log

# The spare islands and their reach over the rows and macros of the final layout.
SPARES_PICTURE = $(BUILD_DIR)/picture/spares.png
spares-picture: $(SPARES_PICTURE)
$(SPARES_PICTURE): $(FINAL_DB) scripts/spares_picture.py
	@mkdir -p $(@D)
	python3 scripts/spares_picture.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	    --prefix $(SPARE_PREFIX) --distance $(SPARE_DISTANCE) --out $@

# What one spare gate costs a fix at the farthest point of the rows, from the
# slow-corner Liberty (the flops are left out, since a path ends at them).
SPARE_WIRE = $(shell expr $(SPARE_DISTANCE) + 22)
.PHONY: spare-cost
spare-cost:
	python3 scripts/spare_cost.py --liberty $(SLOW_LIB_FILES) --wire $(SPARE_WIRE) \
	    --cells $(filter-out sg13g2_sdf%,$(SPARE_ROW_A) $(SPARE_ROW_B))

# The share of setup endpoints with less slack than a spare fix may cost, at
# the slow corner with the sign-off's parasitics.
ENDPOINT_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
.PHONY: endpoint-slack
endpoint-slack: $(FINAL_DB)
	@test -s $(ENDPOINT_SPEF) || { echo "endpoint-slack: no $(ENDPOINT_SPEF), run make signoff first"; exit 1; }
	ENDPOINT_SPEF=$(ENDPOINT_SPEF) ENDPOINT_LIMITS="0.41 0.68" $(LAYOUT_RUN) scripts/endpoint_slack.tcl 2>&1 | grep '^endpoint_slack'

# CHECKS
early: $(PLACED_STAGE)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --early $(PLACED_DEF) --out $(EARLY_DIR) -j $(THREADS) 2>&1 | tee $(LOG_DIR)/early.log

check-floorplan: $(PLACED_STAGE)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(BUILD_DIR)/scan/scan.def \
	    2>&1 | tee $(LOG_DIR)/check_floorplan.log

# Negative slack fails unless signoff/pending lists it under an own key, the
# level and the stage whose report was read (echo_canceller_long/slack/cts),
# since the sign-off takes keys with a colon as its own.
SLACK_REPORT_STAGE = $(notdir $(patsubst %/,%,$(dir $(SLACK_REPORT))))
check-slack: $(if $(ECO_CHANGE)$(METAL_CHANGE),$(FINAL_DB),$(BUILD_DIR)/$(SLACK_STAGE)/$(SLACK_STAGE).odb)
	@slack=$$(awk '/worst slack max/ { print $$4 }' $(SLACK_REPORT)); \
	test -n "$$slack" || { echo "no worst slack in $(SLACK_REPORT)"; exit 1; }; \
	hold=$$(awk '/worst slack min/ { print $$4 }' $(SLACK_REPORT)); \
	echo "worst setup slack $$slack ns, hold $${hold:-not timed} in $(SLACK_REPORT)"; \
	for value in $$slack $$hold; do \
	    if awk -v s="$$value" 'BEGIN { exit !(s < 0) }'; then \
	        grep -qs '^$(DESIGN)/slack/$(SLACK_REPORT_STAGE) ' signoff/pending || { echo "negative slack is not listed in signoff/pending as $(DESIGN)/slack/$(SLACK_REPORT_STAGE)"; exit 1; }; \
	    fi; \
	done

# The routed layout fails on any router marker, wiring fault, antenna
# violation or unrouted net, and on negative slack after extraction unless
# signoff/pending lists the slack check.
check-route: $(FINAL_DB)
	@awk '{ count[$$1 " " $$2] = $$3 } \
	    END { n = split("router violations|wiring faults|antenna violations|unrouted nets", keys, "|"); bad = 0; \
	          for (i = 1; i <= n; i++) { \
	              if (!(keys[i] in count) || count[keys[i]] !~ /^[0-9]+$$/) { print "no count of " keys[i]; bad = 1; continue } \
	              print keys[i] ": " count[keys[i]]; if (count[keys[i]] > 0) bad = 1 } \
	          exit bad }' $(BUILD_DIR)/final/route_checks.rpt
	@$(MAKE) --no-print-directory check-slack SLACK_REPORT=$(BUILD_DIR)/final/timing.rpt

# The ECO stage on a copy of the routed database, in a folder of its own, with
# a hold margin that routing did not reach, so that it has misses to repair.
ECO_TEST_DIR = $(BUILD_DIR)/eco_test
ECO_TEST_HOLD_MARGIN = 0.15
# Setup is repaired with room for the wires of the hold buffers.
ECO_TEST_SETUP_MARGIN = 0.05
eco-test: $(if $(METAL_CHANGE),$(ECO_DB),$(ROUTE_DB))
	@mkdir -p $(LOG_DIR)
	rm -rf $(ECO_TEST_DIR) && mkdir -p $(ECO_TEST_DIR)/route
	cp $(ROUTE_DB) $(BUILD_DIR)/route/route.def $(ECO_TEST_DIR)/route/
	BUILD_DIR=$(ECO_TEST_DIR) ECO_HOLD_MARGIN=$(ECO_TEST_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_TEST_SETUP_MARGIN) $(LAYOUT_RUN) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco_test.log \
	    || { echo "eco-test: FAIL, the ECO stage did not finish"; exit 1; }
	python3 tests/eco_check.py $(ECO_TEST_DIR)/eco/eco_changes.rpt --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_TEST_HOLD_MARGIN)

# Every register of the clone table must be in the routed DEF with exactly its
# listed copies, and no other copy may be there.
check-clones: $(FINAL_DB)
	python3 scripts/check_clones.py --table $(BUILD_DIR)/clone/clone_report.txt --def $(FINAL_DEF)

# Spare islands within reach of every row, spare inputs on their ties, and
# tie cells near their pins with no buffer behind them.
check-spares: $(FINAL_DB)
	python3 scripts/check_spares.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	    --prefix $(SPARE_PREFIX) --distance $(SPARE_DISTANCE) --cells $(SPARE_ROW_A) $(SPARE_ROW_B) \
	    --tie-fanout $(TIE_FANOUT) --tie-distance $(TIE_DISTANCE) --islands $(SPARE_ISLANDS) --tie-group $(TIE_GROUP) \
	    --tie-wire $(TIE_WIRE) $(if $(SPARES_USED),--used $(SPARES_USED)) --tie-wire-report $(BUILD_DIR)/final/tie_wires.rpt \
	    2>&1 | tee $(LOG_DIR)/check_spares.log

# Each unit's worst setup slack in the synthesis netlist at the slow corner,
# with ideal clocks and wires, under the functional constraints.
SYNTH_SLACK_SDC ?= $(FUNC_SDC)
SYNTH_SLACK_UNITS = u_core_reset u_bus_reset u_memory_init u_axi_slave u_control_registers u_adaptation_control \
    u_bulk_delay_logic u_input_fir u_magnitude u_gain_table u_gain_interpolator u_gain_multiplier u_output_fir \
    u_canceller_output u_xd_history u_u_history u_magnitude_history u_v_history u_gain_update u_input_fir_update
.PHONY: synth-slack
synth-slack: $(SYNTH_NETLIST)
	@mkdir -p $(LOG_DIR)
	cd constraints && SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) SYNTH_SLACK_SDC=$(abspath $(SYNTH_SLACK_SDC)) \
	    SYNTH_SLACK_REPORT=$(abspath $(SYNTH_DIR))/units_ideal.rpt SYNTH_SLACK_UNITS="$(SYNTH_SLACK_UNITS)" \
	    sta -no_init -no_splash -exit $(abspath scripts/synth_slack.tcl) 2>&1 | tee $(abspath $(LOG_DIR))/synth_slack.log | grep '^synth_slack: '
	@cat $(SYNTH_DIR)/units_ideal.rpt
	@grep -q '^synth_slack: PASS' $(LOG_DIR)/synth_slack.log

# Every register must reach an output port other than the scan outputs,
# through any cells but the scan inputs, unless the list gives it with its
# reason.
.PHONY: check-unread
check-unread: $(FINAL_DB)
	@mkdir -p $(LOG_DIR)
	python3 scripts/check_unread.py $(BUILD_DIR)/final/final.v --allowed signoff/unread_registers.txt \
	    --liberty $(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES) --test-ports 'scan_out*' \
	    2>&1 | tee $(LOG_DIR)/check_unread.log

# No gate with a constant input may drive an SRAM pin, in the synthesis
# netlist or in the layout's: a pin that never changes is tied at the SRAM.
.PHONY: check-macro-pins
check-macro-pins: $(FINAL_DB)
	@mkdir -p $(LOG_DIR)
	for netlist in $(SYNTH_NETLIST) $(BUILD_DIR)/final/final.v; do \
	    python3 scripts/check_macro_pins.py $$netlist --liberty $(SLOW_LIB_FILES) --macro-liberty $(MACRO_SLOW_LIB_FILES) \
	        --macros 7 --report $$netlist.macro_pins.rpt || exit 1; \
	done 2>&1 | tee $(LOG_DIR)/check_macro_pins.log

scan-shift: $(if $(ECO_CHANGE)$(METAL_CHANGE),$(FINAL_DB),$(CLONE_DB))
	SCAN_DEF=$(FINAL_DEF) SCAN_LOG=$(BUILD_DIR)/clone/scan_chains.rpt SCAN_SHIFT_DIR=$(BUILD_DIR)/scan_shift tools/scan_shift.sh

# EQUIVALENCE
equivalence: $(FINAL_DB) $(if $(METAL_CHANGE),$(SYNTH_NETLIST))
	@mkdir -p $(LOG_DIR)
	$(if $(ECO_CHANGE),EQUIVALENCE_LAYOUT_NETLIST=$(ECO_NETLIST)) \
	$(if $(METAL_CHANGE),EQUIVALENCE_LAYOUT_NETLIST=$(CHANGE_NETLIST)) \
	    tools/equivalence.sh 2>&1 | tee $(LOG_DIR)/equivalence.log

# HAND-OFF VIEWS
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
# With RELEASE_LEF set, the abstract is also held to that release's.
RELEASE_LEF ?=
# The folder is written afresh from one routed database, and its manifest
# holds the checksum of every file in it.
views: $(FILL_GDS)
	@mkdir -p $(LOG_DIR)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$$corner.log || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode VIEWS_DB=$(FINAL_DB) VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT_RUN) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views_$$mode.log || exit 1; \
	done
	cp $(FILL_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/clone/clone_report.txt $(VIEWS_DIR)/$(DESIGN)_clones.txt
	$(MAKE) --no-print-directory stages
	cd $(VIEWS_DIR) && sha256sum * > manifest.sha256

check-views:
	@mkdir -p $(LOG_DIR)
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DEF) --gds $(FILL_GDS) --design $(DESIGN) \
	    --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) --constraints $(FUNC_SDC) $(SHIFT_SDC) \
	    --clone-table $(BUILD_DIR)/clone/clone_report.txt --fill-cells $(FILL_CELLS) \
	    --clocks core_clk:$(CORE_CLOCK_PORT) axi_clk:$(AXI_CLOCK_PORT) \
	    --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --slow-liberty $(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES) \
	    --fast-liberty $(FAST_LIB_FILES) $(MACRO_FAST_LIB_FILES) --openroad $(VIEWER) \
	    $(if $(RELEASE_LEF),--release-lef $(RELEASE_LEF)) \
	    2>&1 | tee $(LOG_DIR)/check_views.log

# OWN TARGET CHECKS
# The per-stage report times the routed layout with its slow-corner
# parasitics and is handed off with the views, which run it.
stages:
	@test -s $(VIEWS_DIR)/$(DESIGN)_slow.spef || { echo "stages: no slow SPEF in $(VIEWS_DIR), run make views first"; exit 1; }
	@mkdir -p $(LOG_DIR)
	STAGE_DEF=$(FINAL_DEF) STAGE_SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef STAGE_REPORT=$(VIEWS_DIR)/$(DESIGN)_stages.rpt \
	    $(VIEWER_RUN) scripts/stage_report.tcl 2>&1 | tee $(LOG_DIR)/stages.log

topmetal2: $(FILL_GDS)
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FILL_GDS) --report $(BUILD_DIR)/final/topmetal2.rpt

# A kit inverter whose input has a long Metal2 line and no diode must make the
# strict antenna deck report an Ant.b marker and exit 1.
ANTENNA_CASE_DIR = $(BUILD_DIR)/antenna_case
antenna-case:
	rm -rf $(ANTENNA_CASE_DIR) && mkdir -p $(ANTENNA_CASE_DIR)
	$(PYTHON_EXE) tests/make_antenna_case.py $(ANTENNA_CASE_DIR)
	@python3 scripts/strict_antenna.py $(ANTENNA_CASE_DIR)/antenna_case.gds --top antenna_case \
	    --work $(ANTENNA_CASE_DIR)/deck --summary $(ANTENNA_CASE_DIR)/summary.txt > $(ANTENNA_CASE_DIR)/strict_antenna.log 2>&1; \
	status=$$?; \
	test $$status -eq 1 || { tail -n 20 $(ANTENNA_CASE_DIR)/strict_antenna.log; echo "antenna-case: FAIL, the strict deck exited $$status, not 1"; exit 1; }; \
	grep '^Ant\.b_' $(ANTENNA_CASE_DIR)/summary.txt || { echo "antenna-case: FAIL, no Ant.b rule in $(ANTENNA_CASE_DIR)/summary.txt"; exit 1; }; \
	echo "antenna-case: pass"

# The strict reading of the whole block's GDS, outside CI: about half an hour.
strict-antenna: $(FILL_GDS)
	python3 scripts/strict_antenna.py $(FILL_GDS) --top $(DESIGN) --work $(BUILD_DIR)/strict_antenna \
	    --summary $(BUILD_DIR)/strict_antenna/summary.txt 2>&1 | tee $(LOG_DIR)/strict_antenna.log

reset-x:
	@mkdir -p $(LOG_DIR)
	tools/reset_x.sh 2>&1 | tee $(LOG_DIR)/reset_x.log

# The sparse delay lines and the coefficient gates act only in their own
# cycles. The ports cannot show it, so the enables are watched in the RTL.
access-check:
	@mkdir -p $(LOG_DIR)
	ACCESS_DIR=$(BUILD_DIR)/access tools/access_check.sh 2>&1 | tee $(LOG_DIR)/access.log

# The 64-word SRAM models must raise their error on a same-address meeting
# once armed, and stay quiet on traffic without one.
.PHONY: collision-check
collision-check:
	@mkdir -p $(LOG_DIR)
	COLLISION_DIR=$(BUILD_DIR)/collision tests/sram_collision.sh 2>&1 | tee $(LOG_DIR)/collision.log

# The two surviving mutants that the ports cannot show, each run beside the
# block from reset on the same stimulus, every output compared every cycle.
survivors:
	@mkdir -p $(LOG_DIR)
	LOCKSTEP_DIR=$(BUILD_DIR)/lockstep tools/lockstep.sh tests/survivors/mutant_22.patch tests/survivors/mutant_94.patch 2>&1 | tee $(LOG_DIR)/lockstep.log

# The compact block's five survivors. Mutants 24 and 26 fail a case of their
# own on the bench, 15 and 109 fail the enables check, 15, 20 and 109 run
# beside the block with no port difference, and 20 is proved equal at the
# ports of the bus interface and registers (run record: surviving mutants).
SURVIVORS_COMPACT_DIR ?= build/$(COMPACT_DESIGN)/survivors
SURVIVORS_COMPACT_SEEDS ?= 1 2 3
SURVIVORS_COMPACT_PATCHES ?= tests/survivors/compact
survivors-compact:
	@mkdir -p $(SURVIVORS_COMPACT_DIR)
	@{ \
	    patches=$(SURVIVORS_COMPACT_PATCHES); \
	    export DESIGN_FILE=design_compact.json SURVIVOR_DIR=$(SURVIVORS_COMPACT_DIR)/checks SURVIVOR_CASES=$(SURVIVORS_COMPACT_DIR)/cases; \
	    python3 tests/survivors/compact/make_survivor_cases.py --out $(SURVIVORS_COMPACT_DIR)/cases/tests/cases || exit 1; \
	    passed=0; failed=0; \
	    count() { if [ $$1 -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; }; \
	    tools/survivor_check.sh enables 'g_lane[1].u_lane.u_back_gate_1.' $$patches/mutant_15.patch; count $$?; \
	    tools/survivor_check.sh keeps freeze_status $$patches/mutant_20.patch; count $$?; \
	    tools/survivor_check.sh kills fine_step $$patches/mutant_24.patch; count $$?; \
	    tools/survivor_check.sh kills readback $$patches/mutant_26.patch; count $$?; \
	    tools/survivor_check.sh enables 'u_gain_odd.u_macro.u_sram_watch: port B' $$patches/mutant_109.patch; count $$?; \
	    SEEDS="$(SURVIVORS_COMPACT_SEEDS)" LOCKSTEP_DIR=$(SURVIVORS_COMPACT_DIR)/lockstep \
	        tools/lockstep.sh $$patches/mutant_15.patch $$patches/mutant_20.patch $$patches/mutant_109.patch; count $$?; \
	    SURVIVORS_DIR=$(SURVIVORS_COMPACT_DIR) tests/survivors/compact/prove_status.sh $$patches/mutant_20.patch; count $$?; \
	    echo "survivors-compact: $$passed passed, $$failed failed"; \
	    test $$failed -eq 0; \
	} 2>&1 | tee $(SURVIVORS_COMPACT_DIR)/survivors.log

# The proof of the same two at the scope of their units, which no engine has
# decided yet, so it fails (run record: surviving mutants).
survivors-prove:
	tests/survivors/prove.sh tests/survivors/mutant_22.patch tests/survivors/mutant_94.patch

# The testbench's runs on the RTL in the simulator, every run of design.json
# or the one that BENCH_RUNS gives.
BENCH_RUNS ?=
bench-run:
	@mkdir -p $(LOG_DIR)
	BENCH_DIR=$(BUILD_DIR)/bench tools/bench.sh $(if $(BENCH_RUNS),'$(BENCH_RUNS)') 2>&1 | tee $(LOG_DIR)/bench_run.log

# MODEL AND CASES
model-check:
	python3 model/check_model.py --drift-cycles 500000

# The committed cases must be what the generator writes from the model.
cases-check:
	rm -rf $(BUILD_DIR)/cases && mkdir -p $(BUILD_DIR)/cases/long
	python3 tests/make_cases.py --out $(BUILD_DIR)/cases > /dev/null
	python3 tests/make_cases.py --taps 16 --out $(BUILD_DIR)/cases/long > /dev/null
	diff -r tests/cases $(BUILD_DIR)/cases

# BENCH, COVERAGE AND MUTANTS
bench:
	@mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN).bench -j $(THREADS) \
	    2>&1 | tee build/signoff/$(DESIGN).bench.log
	@grep -q '^SIGNOFF PARTIAL' build/signoff/$(DESIGN).bench.log

CI_STEPS = bench model-check cases-check reset-x access-check early check-floorplan check-slack check-route check-clones check-spares check-unread check-macro-pins eco-test scan-shift equivalence gds fill check-fill fill-case topmetal2 antenna-case views check-views stages sram-clocks survivors $(if $(METAL_CHANGE),mask-list)
# The derivative runs in a make of its own, from a clean environment, since
# every setting of this level is exported.
LEVEL_ENV = env -i PATH="$$PATH" HOME="$$HOME" LANG="$${LANG:-C.UTF-8}" PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE" THREADS=$(THREADS)
LONG_DESIGN = echo_canceller_long
CI_LONG_STEPS = bench reset-x access-check early check-floorplan check-slack check-route check-clones check-spares check-unread check-macro-pins scan-shift equivalence gds fill check-fill topmetal2
COMPACT_DESIGN = echo_canceller_compact
CI_COMPACT_STEPS = bench collision-check reset-x access-check early check-floorplan check-slack check-route check-clones check-spares check-unread check-macro-pins eco-test scan-shift equivalence gds fill check-fill topmetal2 views check-views stages sram-clocks survivors-compact
ci: final
	for step in $(CI_STEPS); do $(MAKE) $$step || exit 1; done
	$(LEVEL_ENV) $(MAKE) --no-print-directory DESIGN=$(LONG_DESIGN) final
	for step in $(CI_LONG_STEPS); do $(LEVEL_ENV) $(MAKE) --no-print-directory DESIGN=$(LONG_DESIGN) $$step || exit 1; done
	$(LEVEL_ENV) $(MAKE) --no-print-directory DESIGN=$(COMPACT_DESIGN) final
	for step in $(CI_COMPACT_STEPS); do $(LEVEL_ENV) $(MAKE) --no-print-directory DESIGN=$(COMPACT_DESIGN) $$step || exit 1; done
	@echo "ci: $(words $(CI_STEPS)) passed for echo_canceller, $(words $(CI_LONG_STEPS)) for $(LONG_DESIGN) and $(words $(CI_COMPACT_STEPS)) for $(COMPACT_DESIGN), 0 failed"

# EARLIER RELEASES
# Each release is rebuilt from its own commit with that commit's flow, in a
# folder of its own and with only the kit's settings passed on, and its final
# DEF must hash as released. Release 1.4 is release 1.3 rebuilt from its
# commit with the metal-only change wired on its spares. Releases 3.0 and 3.1 hold
# the base and long-span levels, and release 4.0 adds the compact block. The
# base and long-span levels' frozen checks in the sign-off start from releases
# 2.0 and 3.0, and keep their outlines and pins as released.
RELEASE_COMMIT_1.0 = f4fb9d8
RELEASE_COMMIT_1.1 = 8f63921
RELEASE_COMMIT_1.2 = b7fc26f
RELEASE_COMMIT_1.3 = b7e8361
RELEASE_COMMIT_1.4 = a80e4f0
RELEASE_COMMIT_2.0 = 5b7d434
RELEASE_COMMIT_3.0 = 7718738
RELEASE_COMMIT_3.1 = 30dace8
RELEASE_COMMIT_4.0 = cfee9fe
RELEASES = 1.0 1.1 1.2 1.3 1.4 2.0 3.0 3.1 4.0
RELEASE_LEVELS_3.0 = echo_canceller echo_canceller_long
RELEASE_LEVELS_3.1 = echo_canceller echo_canceller_long
RELEASE_LEVELS_4.0 = echo_canceller_compact
release_levels = $(or $(RELEASE_LEVELS_$(1)),echo_canceller)

# Final DEF SHA-256 by release and level. Release 1.0's record gives no hash,
# so its value is the rebuild's, whose die area and synthesized cell count
# are the record's figures.
RELEASE_DEF_1.0.echo_canceller = f32ffa4f438cf7a77005b32e22f145f3cbd55422434a3b60b0f6b574a96c4bf5
RELEASE_DEF_1.1.echo_canceller = 82815602521717741beb597110c0163dd8b55759e97e7495887c1ec66dbba517
RELEASE_DEF_1.2.echo_canceller = 91e4819f59dd94c986541047a5b54b2b5c9d87aa1d52df067ad0ee1477a5e1f3
RELEASE_DEF_1.3.echo_canceller = e57c0f5a2a42f68ddda7de32eb16c834e4735c31f2127be483a6dce4e2e9758b
RELEASE_DEF_1.4.echo_canceller = f98e09010e7206ff6c10abbee03f8e5bf60be20774e97368c34fd2793f7bd034
RELEASE_DEF_2.0.echo_canceller = ac8ca39ba6ef914844b39c505250887fcfd31973ae0d4ef60a37d29c59a354df
RELEASE_DEF_3.0.echo_canceller = ac8ca39ba6ef914844b39c505250887fcfd31973ae0d4ef60a37d29c59a354df
RELEASE_DEF_3.0.echo_canceller_long = 655ecda1a9a323ccf1c9e22fc62bc236a08de9da60b6f35a7ffab0ff5de45fbd
RELEASE_DEF_3.1.echo_canceller = 8cfe0226b0adbcd71e15b2e9b41046f26f580200c78a34939a451c1180bb64ff
RELEASE_DEF_3.1.echo_canceller_long = 056a8f40461bc10fb02b51a92b5f3f7c4bd0f3510d72a13428e4e7d2a23fcb16
RELEASE_DEF_4.0.echo_canceller_compact = 94ffd6f0c82424b104bb4ff2aa853bb224dcbe612916f23d71456e59b46e1d5a

RELEASE_ENV = env -i PATH="$$PATH" HOME="$$HOME" LANG="$${LANG:-C.UTF-8}" PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE" THREADS=$(THREADS)
FROZEN_START = $(if $(FROZEN_RELEASE),$(RELEASE_DIR)/$(FROZEN_RELEASE)/build/$(DESIGN)/final/final.def)
.PHONY: $(addprefix release-,$(RELEASES))
$(addprefix release-,$(RELEASES)): release-%: $(RELEASE_DIR)/%/Makefile
	for level in $(call release_levels,$*); do \
	    $(RELEASE_ENV) $(MAKE) --no-print-directory -C $(RELEASE_DIR)/$* DESIGN=$$level gds || exit 1; \
	done
	@cd $(RELEASE_DIR)/$* && for entry in $(foreach level,$(call release_levels,$*),$(level):$(RELEASE_DEF_$*.$(level))); do \
	    level=$${entry%%:*}; expected=$${entry#*:}; \
	    actual=$$(sha256sum < build/$$level/final/final.def | cut -d ' ' -f 1); \
	    echo "release $* $$level: final DEF $$actual"; \
	    test "$$actual" = "$$expected" || { echo "release-$*: $$level's final DEF is not the release's ($${expected:-none recorded})"; exit 1; }; \
	done

$(RELEASE_DIR)/%/Makefile:
	rm -rf $(RELEASE_DIR)/$* && mkdir -p $(RELEASE_DIR)/$*
	git archive $(RELEASE_COMMIT_$*) | tar -x -C $(RELEASE_DIR)/$*
# Release 1.4's flow takes release 1.3 from git, which its unpacked copy is
# not, so release 1.3 is unpacked into its build folder beforehand.
$(RELEASE_DIR)/1.4/Makefile:
	rm -rf $(RELEASE_DIR)/1.4 && mkdir -p $(RELEASE_DIR)/1.4/build/releases/1.3
	git archive $(RELEASE_COMMIT_1.4) | tar -x -C $(RELEASE_DIR)/1.4
	git archive $(RELEASE_COMMIT_1.3) | tar -x -C $(RELEASE_DIR)/1.4/build/releases/1.3

# The frozen check's start is this level's layout in the release's folder.
ifneq ($(FROZEN_RELEASE),)
$(FROZEN_START): $(RELEASE_DIR)/$(FROZEN_RELEASE)/Makefile
	@mkdir -p $(LOG_DIR)
	$(RELEASE_ENV) $(MAKE) --no-print-directory -C $(RELEASE_DIR)/$(FROZEN_RELEASE) DESIGN=$(DESIGN) final 2>&1 | tee $(LOG_DIR)/release_$(FROZEN_RELEASE).log
	@test -s $@
endif

# SIGN-OFF
# The whole sign-off of the routed layout (about 20 minutes on this block), then
# every own check of the same build. Only a SIGNOFF PASS verdict counts, and
# any own check that fails or cannot run fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
# The views come first, since faults of the sign-off configuration damage them.
OWN_CHECKS ?= check-floorplan check-route check-clones check-spares check-unread check-macro-pins eco-test scan-shift reset-x access-check equivalence topmetal2 check-fill fill-case fill-timing antenna-case check-views stages sram-clocks model-check cases-check survivors $(if $(METAL_CHANGE),mask-list)
signoff: $(FILL_GDS) $(if $(ECO_CHANGE)$(METAL_CHANGE),,$(FROZEN_START)) $(if $(METAL_CHANGE),$(SYNTH_NETLIST))
	@mkdir -p $(LOG_DIR)
	@passed=""; failed=""; \
	echo "== views"; \
	if $(MAKE) --no-print-directory views > $(LOG_DIR)/own_views.log 2>&1; then \
	    passed="views"; tail -n 2 $(LOG_DIR)/own_views.log; \
	else \
	    failed="views"; tail -n 20 $(LOG_DIR)/own_views.log; \
	fi; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_DIR) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOG_DIR)/signoff.log; \
	verdict=$$(grep -o '^SIGNOFF [A-Z]*' $(LOG_DIR)/signoff.log | tail -n 1); \
	if [ "$$verdict" = "SIGNOFF PASS" ]; then passed="sign-off $$passed"; else failed="sign-off ($${verdict:-no verdict}) $$failed"; fi; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check > $(LOG_DIR)/own_$$check.log 2>&1; then \
	        passed="$$passed $$check"; tail -n 2 $(LOG_DIR)/own_$$check.log; \
	    else \
	        failed="$$failed $$check"; tail -n 20 $(LOG_DIR)/own_$$check.log; \
	    fi; \
	done; \
	echo "signoff: passed: $${passed:-none}; failed: $${failed:-none}"; \
	test -z "$$failed"

# The three levels, one whole sign-off after another, each from a clean
# environment.
.PHONY: signoff-levels
signoff-levels:
	@$(LEVEL_ENV) $(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"; base=$$?; \
	$(LEVEL_ENV) $(MAKE) --no-print-directory DESIGN=$(LONG_DESIGN) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"; long=$$?; \
	$(LEVEL_ENV) $(MAKE) --no-print-directory DESIGN=$(COMPACT_DESIGN) signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"; compact=$$?; \
	echo "signoff-levels: echo_canceller exit $$base, $(LONG_DESIGN) exit $$long, $(COMPACT_DESIGN) exit $$compact"; \
	test $$base -eq 0 -a $$long -eq 0 -a $$compact -eq 0

clean:
	rm -rf $(BUILD_DIR)/*

# Each SRAM clock pin's latency against the registers' mean arrival, with the
# worst slack into and out of its SRAM, in both modes at both corners of the
# hand-off views. A pin later than its target at the slow corner fails.
.PHONY: sram-clocks
sram-clocks:
	@test -s $(VIEWS_DIR)/$(DESIGN).v || { echo "sram-clocks: no views in $(VIEWS_DIR), run make views first"; exit 1; }
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    if [ $$corner = slow ]; then liberty="$(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES)"; else liberty="$(FAST_LIB_FILES) $(MACRO_FAST_LIB_FILES)"; fi; \
	    SRAM_LIBERTY="$$liberty" SRAM_CORNER=$$corner SRAM_MODE=$$mode SRAM_COUNT=7 \
	        VIEWS_DIR=$(VIEWS_DIR) SRAM_REPORT=$(BUILD_DIR)/final/sram_clocks_$${mode}_$$corner.rpt \
	        sta -no_init -no_splash -exit scripts/sram_clocks.tcl 2>&1 | tail -n 1 | tee /dev/stderr | grep -q '^sram_clocks: [0-9]' || exit 1; \
	done; done

# The worst paths into and out of each register that the change added, on the
# hand-off views at both corners.
.PHONY: new-register-paths
NEW_REGISTERS ?= $(if $(METAL_CHANGE),spare_019_00 u_control_registers.clip_count* u_control_registers.read_data\[2\]* u_control_registers.read_data\[8\]*,u_canceller_output.clipped_* u_control_registers.clip_count*)
new-register-paths:
	@test -s $(VIEWS_DIR)/$(DESIGN).v || { echo "new-register-paths: no views in $(VIEWS_DIR), run make views first"; exit 1; }
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    if [ $$corner = slow ]; then liberty="$(SLOW_LIB_FILES) $(MACRO_SLOW_LIB_FILES)"; else liberty="$(FAST_LIB_FILES) $(MACRO_FAST_LIB_FILES)"; fi; \
	    PATHS_LIBERTY="$$liberty" PATHS_CORNER=$$corner PATHS_MODE=$$mode \
	        VIEWS_DIR=$(VIEWS_DIR) PATHS_REGISTERS="$(NEW_REGISTERS)" PATHS_REPORT=$(BUILD_DIR)/final/new_registers_$${mode}_$$corner.rpt \
	        sta -no_init -no_splash -exit scripts/new_register_paths.tcl 2>&1 | tail -n 1 || exit 1; \
	done; done
