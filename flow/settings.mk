# DESIGN
export DESIGN ?= echo_canceller
# The long-span derivative's own file sets only what differs from this block.
include $(wildcard flow/$(DESIGN).mk)
export BUILD_DIR ?= build/$(DESIGN)
export THREADS ?= 8
export DESIGN_FILE ?= design.json
export UNIT_PREFIX ?=
# The sign-off's frozen table starts from the block's final layout in
# release 2.0, which release 3.0 kept byte for byte.
export FROZEN_RELEASE ?= 2.0
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
# A level's defines choose its parts of the shared RTL.
export RTL_DEFINES ?= $(shell python3 -c 'import json; defines = json.load(open("$(DESIGN_FILE)")).get("defines") or {}; print(" ".join("%s=%s" % item for item in sorted(defines.items())))')

# PLATFORM
# The layout uses the open flow's platform LEFs, which sign-off reads too: the
# kit's own technology LEF names its generated vias differently.
export KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# Every SRAM master of the level, each with its LEF, GDS and Liberty from the kit.
export MACRO_NAMES ?= RM_IHPSG13_2P_256x32_c2_bm_bist
export MACRO_LEF ?= $(foreach name,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/lef/$(name).lef)
export SLOW_LIB_FILES ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES ?= $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_SLOW_LIB_FILES ?= $(foreach name,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
export MACRO_FAST_LIB_FILES ?= $(foreach name,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/lib/$(name)_fast_1p32V_m55C.lib)
export WIRE_RC_FILE ?= $(PLATFORM_DIR)/setRC.tcl

# Scan flops are swapped in by the flow, latches and three-state cells have
# no place in a full-scan block, and the bus holder and the plain clock gate
# are never wanted. dfrbp_2 is barred as in the kit's own flow.
export DONT_USE_CELLS ?= sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
export SYNTH_DONT_USE_CELLS ?= $(DONT_USE_CELLS) sg13g2_dlygate*
export CLOCK_GATE_CELL ?= sg13g2_slgcp_1

# SYNTHESIS
export FUNC_SDC ?= constraints/func.sdc
export SHIFT_SDC ?= constraints/shift.sdc
export SYNTH_DIR ?= $(BUILD_DIR)/synth
export SYNTH_NETLIST ?= $(SYNTH_DIR)/synth.v
export SYNTH_KEEP_MODULES ?=

# FLOORPLAN
export CORE_UTILIZATION ?= 62
export CORE_ASPECT ?= 5
# Core outline frozen with the RTL: 62% of the core for the cells with scan
# flops and the SRAMs, at 5:1 (run record, RTL freeze). Empty derives the
# outline from the synthesized area instead.
export CORE_SIZE ?= 3872.64 774.90
export CORE_MARGIN ?= 4.8 3.78
export SITE ?= CoreSite
export MACRO_HALO ?= 40
export MACRO_WEST_OFFSET ?= 150
export MACRO_SPACING ?= 40
export MACRO_NORTH_ROW ?= u_bulk_delay u_gain_even u_gain_odd
export MACRO_SOUTH_ROW ?= u_line_xd u_line_u u_line_magnitude u_line_v
export TRANSMIT_PINS ?= tx_*
export TRANSMIT_WINDOW ?= 150
export CLOCK_PINS ?= clk rst_n
export RECEIVE_PINS ?= rx_* out_*
export RECEIVE_WINDOW ?= 500
export WEST_PINS ?= s_axi_* scan_*
export PIN_LAYER_VERTICAL ?= Metal2
export PIN_LAYER_HORIZONTAL ?= Metal3
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5

# SCAN
export SCAN_CHAINS ?= 8
export SCAN_AXI_CHAINS ?= 7
export SCAN_ENABLE_PORT ?= scan_en
export TEST_MODE_PORT ?= scan_mode
export SCAN_SYNCHRONIZER_INPUTS ?= rst_n s_axi_aresetn
export CORE_CLOCK_PORT ?= clk
export AXI_CLOCK_PORT ?= s_axi_aclk

# POWER GRID
export RAIL_WIDTH ?= 0.44
export STRAP_M5_WIDTH ?= 2.2
export STRAP_M5_PITCH ?= 45.36
export MACRO_STRAP_M5_WIDTH ?= 2.2
export MACRO_STRAP_M5_PITCH ?= 20.0
export STRAP_TM1_WIDTH ?= 4.0
export STRAP_TM1_PITCH ?= 50.0

# SPARE CELLS
# Islands of two rows over the standard-cell area, none farther than
# SPARE_DISTANCE (Manhattan) from any point of a row (specification, Spare
# cells). Their inputs are held low by tie cells of their own.
export SPARE_PREFIX ?= spare_
export SPARE_DISTANCE ?= 150
export SPARE_ROW_A ?= sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_buf_4 sg13g2_inv_1
export SPARE_ROW_B ?= sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_or2_1 sg13g2_xnor2_1 sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_buf_2 sg13g2_inv_1
export SPARE_TIE ?= sg13g2_tielo
export SPARE_TIE_HIGH ?= sg13g2_tiehi
export SPARE_AREA_LIMIT ?= 2
# The count that the rows of this floorplan take, which the check holds.
export SPARE_ISLANDS ?= 90
# A change that uses spare cells lists them here, one a line.
export SPARES_USED ?= $(if $(METAL_CHANGE),$(METAL_CHANGE)/spares_used.txt)

# TIE CELLS
# Each constant input pin is held by a tie cell within TIE_DISTANCE
# (Manhattan) that holds at most TIE_FANOUT pins. The flow gives a tie
# TIE_GROUP pins at most, which leaves a slot for a later change.
export TIE_FANOUT ?= 8
export TIE_GROUP ?= 7
export TIE_DISTANCE ?= 80
# The routed wire of one tie net, which bounds what a neighbour couples.
export TIE_WIRE ?= 250

# PLACEMENT
export PLACE_DENSITY ?= 0.70
# The stage whose timing make check-slack holds to zero before routing.
export SLACK_STAGE ?= clone
# Holds each output FIR lane's registers to a band of the strip in
# data-flow order.
export LANE_BANDS ?= 0
export SETUP_MARGIN ?= 0.0

# REGISTER CLONING
export CLONE_SINK_LIMIT ?= 32
export PORT_BUFFER ?= sg13g2_buf_4

# CLOCK TREE
# The kit's Liberty limits fanout to 8, clock nets included.
export MAX_FANOUT ?= 8
export CTS_CLUSTER_SIZE ?= 8
# Eight neighbouring flops lie within 50 um of each other at the 90th
# percentile, yet a 60 um limit left the leaves at 4.4 sinks on average.
# At 100 um they carry 5.5, and 953 leaf buffers serve the 5,281 sinks.
export CTS_CLUSTER_DIAMETER ?= 100
export CTS_BUF_DISTANCE ?= 600
# buf_16 is kept for the roots, at the clock port and behind each clock
# gate. buf_8 serves the trunk below them, and the leaves get buf_2 or buf_4.
export CTS_ROOT_BUFFER ?= sg13g2_buf_16
export CTS_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_LEAF_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_4
export CTS_SMALL_BUFFER ?= sg13g2_buf_4
# Each SRAM is clocked ahead of the registers by SRAM_CLOCK_ADVANCE to that
# plus SRAM_CLOCK_TOLERANCE at the slow corner, from a buffer of its own
# (specification, Clock tree). A delay buffer on its net adds about 0.13 ns,
# so the window must be wider than that, or the rounds swing across it.
export SRAM_CLOCK_ADVANCE ?= 0.5
export SRAM_CLOCK_TOLERANCE ?= 0.15
export SRAM_CLOCK_BUFFER ?= sg13g2_buf_8
export SRAM_CLOCK_ROUNDS ?= 12
# What make sram-clocks allows the routed layout beyond the window: the
# stage's estimates read the advance 0.03 to 0.11 ns short of extraction.
export SRAM_CLOCK_ROUTED_MARGIN ?= 0.1
export CLOCK_DELAY_BUFFER ?= sg13g2_buf_2
export CLOCK_DELAY_LIMIT ?= 60
export CLOCK_BALANCE_TOLERANCE ?= 0.05
export HOLD_MARGIN ?= 0.03
# From the tree on, setup is repaired with room for what extraction adds
# over the estimates.
export ROUTE_SETUP_MARGIN ?= 0.15
# The constraints' hold uncertainty of 0.05 ns plus 0.1 ns of margin, set on
# the SRAMs' clock pins only.
export MACRO_HOLD_UNCERTAINTY ?= 0.15

# ROUTING
# Metal2 keeps most of its tracks for pin access. The shares follow what
# took the least detailed routing time on this kit.
export ROUTING_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_DIODE ?= sg13g2_antennanp
export ANTENNA_MARGIN ?= 10
export DETAILED_ROUTE_ITERATIONS ?= 64
# The design-rule repair on global routes: all nets, or only with a limit missed.
export ROUTE_DESIGN_REPAIR ?= all

# ECO
# The functional change that the routed layout carries, made on the released
# layout. Empty builds the RTL as it stands through every stage.
export ECO_CHANGE ?=
# A released net that gains loads of the change drives them through this
# buffer, whose input adds little to the released paths.
export ECO_BUFFER ?= sg13g2_buf_2

# METAL-ONLY CHANGE
# The change that the routed layout carries on the spare cells of a release,
# which is rebuilt from its own commit. Empty builds the RTL as it stands
# through every stage.
export METAL_CHANGE ?=
export METAL_CHANGE_RELEASE ?= 1.3

# The stage times extracted wires, where no estimate error is left to cover,
# so it repairs against the placement's setup margin and zero hold. HOLD_MARGIN
# is met on estimates, and the routed layout reads +0.026 ns at the fast corner
# once extracted, so a margin of 0.03 ns here would pad a layout that sign-off
# passes.
export ECO_SETUP_MARGIN ?= $(SETUP_MARGIN)
export ECO_HOLD_MARGIN ?= 0.0
# The routed layout keeps this share of each slew limit, in percent, where
# the stage's extraction reads slew within it of the limit: the sign-off's
# extraction read a long net 18% slower.
export ECO_SLEW_MARGIN ?= 20

# FINISHING
# Power with the fill's capacitance must stay within the specification's limit.
export FILL_POWER_LIMIT ?= 160
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export RCX_RULES ?= $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# GDS
export CELL_GDS ?= $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS ?= $(foreach name,$(MACRO_NAMES),$(KIT_DIR)/sg13g2_sram/gds/$(name).gds)
export LAYER_MAP ?= $(PLATFORM_DIR)/sg13g2.map
