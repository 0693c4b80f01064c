# SYNTHESIS
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIZE = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)

# LAYOUT
LAYOUT = laypnr
LAYOUT_RUN = $(LAYOUT) -exit

# PICTURES AND VIEWS
VIEWER = openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit

# SIMULATION
SIMULATOR = poppy

# EQUIVALENCE
EQUIVALENCE = eqcheck

# The router's tree builder spends skew on setup unless it is bounded, with an
# option of its own that OpenROAD's command lacks.
export CTS_TOOL_OPTIONS = -max_skew 0.15

# The router's own settings, sourced by every layout stage after its database.
export LAYOUT_SETUP = tools/layout_setup.tcl
