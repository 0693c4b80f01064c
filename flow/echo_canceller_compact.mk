export DESIGN_FILE ?= design_compact.json
# The wrapper's instance, which begins the name of every unit.
export UNIT_PREFIX ?= u_core.

# MEMORIES
# The regressor history lives in 64-word macros, the bulk delay and the gain
# banks in the 256-word one.
export MACRO_NAMES ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2 RM_IHPSG13_2P_64x22_c2

# FLOORPLAN
# Core outline from the first netlist with the 64-word lines: 62% of the core
# for the cells with scan flops and the SRAMs, at 5:1 (specification,
# Derivative: the compact block).
export CORE_SIZE ?= 3647.52 729.54
export MACRO_NORTH_ROW ?= u_core.u_bulk_delay u_core.u_gain_even u_core.u_gain_odd
export MACRO_SOUTH_ROW ?= u_core.u_line_xd u_core.u_line_u u_core.u_line_magnitude u_core.u_line_v

# SPARE CELLS
export SPARE_ISLANDS ?= 104

# ROUTING
# On global routes no net of this block misses a design-rule limit, yet the
# repair split 1,397 nets by fanout that setup repair kept (run record:
# compact block's first layout), so it runs only where a limit is missed.
export ROUTE_DESIGN_REPAIR ?= misses

# SIGN-OFF
# The block has no earlier release, so the sign-off has no frozen table.
export FROZEN_RELEASE ?=
export OWN_CHECKS ?= check-floorplan check-route check-clones check-spares check-unread check-macro-pins eco-test scan-shift reset-x access-check collision-check equivalence topmetal2 check-fill fill-case fill-timing check-views stages sram-clocks cases-check survivors-compact

# Power must stay below echo_canceller's 149.2 mW at release 3.1.
export FILL_POWER_LIMIT ?= 149.1
