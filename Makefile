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
PLACE_DB = $(BUILD_DIR)/place/place.odb
CLONE_DB = $(BUILD_DIR)/clone/clone.odb
PLACED_DEF = $(BUILD_DIR)/clone/clone.def
PICTURE = $(BUILD_DIR)/picture/placed.png
EARLY_DIR = build/signoff/$(DESIGN).early
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

# STAGE INPUTS
# A stage runs again only when the content of its inputs or the values of its
# settings change: each hash file is rewritten only when it differs.
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(SHIFT_SDC) constraints/common.sdc $(SYNTHESIS_SCRIPT)
SYNTH_SETTINGS = DESIGN THREADS SLOW_LIB_FILES MACRO_SLOW_LIB_FILES TECH_LEF CELL_LEF MACRO_LEF SYNTH_DONT_USE_CELLS CLOCK_GATE_CELL SYNTH_BLACKBOXES
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/floorplan.tcl flow/load.tcl
FLOORPLAN_SETTINGS = SITE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO MACRO_WEST_OFFSET MACRO_SPACING MACRO_NORTH_ROW MACRO_SOUTH_ROW TRANSMIT_PINS TRANSMIT_WINDOW CLOCK_PINS RECEIVE_PINS RECEIVE_WINDOW WEST_PINS PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_INPUTS = $(FLOORPLAN_DB) flow/scan.tcl flow/load.tcl
SCAN_SETTINGS = SCAN_ENABLE_PORT
GRID_INPUTS = $(SCAN_DB) flow/power_grid.tcl flow/load.tcl
GRID_SETTINGS = RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH MACRO_STRAP_M5_WIDTH MACRO_STRAP_M5_PITCH STRAP_TM1_WIDTH STRAP_TM1_PITCH MACRO_HALO
PLACE_INPUTS = $(GRID_DB) flow/place.tcl flow/load.tcl $(FUNC_SDC) constraints/common.sdc
PLACE_SETTINGS = PLACE_DENSITY SETUP_MARGIN DONT_USE_CELLS WIRE_RC_FILE
CLONE_INPUTS = $(PLACE_DB) flow/clone.tcl flow/load.tcl
CLONE_SETTINGS = CLONE_SINK_LIMIT SETUP_MARGIN SCAN_SYNCHRONIZER_INPUTS SCAN_CHAINS SCAN_AXI_CHAINS CORE_CLOCK_PORT AXI_CLOCK_PORT

define stage_hash
$(HASH_DIR)/$(1).sha: FORCE $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $$($(2)_INPUTS); $$(foreach v,$$($(2)_SETTINGS),echo '$$(v)=$$($$(v))';) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
# The previous stage's result is hashed once it is rebuilt, or the next call
# would see new content and run the stage a second time.
$(eval $(call stage_hash,synth,SYNTH,))
$(eval $(call stage_hash,floorplan,FLOORPLAN,$(SYNTH_NETLIST)))
$(eval $(call stage_hash,scan,SCAN,$(FLOORPLAN_DB)))
$(eval $(call stage_hash,grid,GRID,$(SCAN_DB)))
$(eval $(call stage_hash,place,PLACE,$(GRID_DB)))
$(eval $(call stage_hash,clone,CLONE,$(PLACE_DB)))

.PHONY: all synth floorplan scan grid place clone picture early check-floorplan check-slack ci clean FORCE
all: clone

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

place: $(PLACE_DB)
$(PLACE_DB): $(HASH_DIR)/place.sha $(GRID_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log

clone: $(CLONE_DB)
$(CLONE_DB): $(HASH_DIR)/clone.sha $(PLACE_DB)
	@mkdir -p $(LOG_DIR) $(@D)
	$(LAYOUT_RUN) flow/clone.tcl 2>&1 | tee $(LOG_DIR)/clone.log

# PICTURE
picture: $(PICTURE)
$(PICTURE): $(CLONE_DB) flow/picture.tcl
	@mkdir -p $(LOG_DIR) $(@D)
	PICTURE=$@ PLACED_DEF=$(PLACED_DEF) $(VIEWER_RUN) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log
	@test -s $@

# CHECKS
early: $(CLONE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(EARLY_DIR) -j $(THREADS) 2>&1 | tee $(LOG_DIR)/early.log

check-floorplan: $(CLONE_DB)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(BUILD_DIR)/floorplan/floorplan.def \
	    2>&1 | tee $(LOG_DIR)/check_floorplan.log

# Negative placed slack fails unless signoff/pending lists the slack check.
check-slack: $(CLONE_DB)
	@slack=$$(awk '/worst slack max/ { print $$4 }' $(BUILD_DIR)/clone/timing.rpt); \
	test -n "$$slack" || { echo "no placed slack in $(BUILD_DIR)/clone/timing.rpt"; exit 1; }; \
	echo "placed worst setup slack $$slack ns"; \
	if awk -v s="$$slack" 'BEGIN { exit !(s < 0) }'; then \
	    grep -qs '^$(DESIGN)[^ ]*:slack' signoff/pending || { echo "negative slack is not listed in signoff/pending"; exit 1; }; \
	fi

ci: clone
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-slack

clean:
	rm -rf $(BUILD_DIR)/*
