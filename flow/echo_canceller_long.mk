export DESIGN_FILE ?= design_long.json
# The wrapper's instance, which begins the name of every unit.
export UNIT_PREFIX ?= u_core.

# SYNTHESIS
# Each output FIR lane is built whole, so that placement can find its cells.
export SYNTH_KEEP_MODULES ?= output_fir_lane

# FLOORPLAN
# Core outline from the first netlist at 16 taps: 62% of the core for the
# cells with scan flops and the SRAMs, at 5:1 (specification, Derivative).
export CORE_SIZE ?= 4454.88 892.08
export MACRO_NORTH_ROW ?= u_core.u_bulk_delay u_core.u_gain_even u_core.u_gain_odd
export MACRO_SOUTH_ROW ?= u_core.u_line_xd u_core.u_line_u u_core.u_line_magnitude u_core.u_line_v

# SPARE CELLS
export SPARE_ISLANDS ?= 147

# PLACEMENT
export LANE_BANDS ?= 1
# The clone stage's repair leaves the input FIR update's scaled error and an
# SRAM read of the xd line 0.06 ns short on placement estimates, which the
# clock tree stage's repair closes, so make check-slack holds the slack after
# the tree.
export SLACK_STAGE ?= cts

# SIGN-OFF
# The frozen table starts from the derivative's layout in release 3.0. The
# model, the strict antenna case and the surviving mutants' lockstep runs do
# not depend on the level and run with the base block.
export FROZEN_RELEASE ?= 3.0
export OWN_CHECKS ?= check-floorplan check-route check-clones check-spares check-unread check-macro-pins eco-test scan-shift reset-x access-check equivalence topmetal2 check-fill fill-case fill-timing check-views stages sram-clocks cases-check

# The specification's power limit of the derivative.
export FILL_POWER_LIMIT ?= 230
