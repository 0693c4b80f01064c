# Crosstalk cures add buffers that no limit of the specification asks for.
set_signoff_parts -noise_cures 0

# Synthesis builds the logic for the period, so repair only sizes and
# buffers it and rebuilds no cone. Slack beyond the target goes back to
# area and power.
set_opt_config -keep_logic 1 -spend_slack 1

# CLOCK POWER
# The clock tree draws a tenth of the block's power, and most of it in the
# leaves. With a price on power, each register's clock pin is priced by its
# clock, and global placement lines the registers of one clock net up, so
# that the tree builder fills its leaves with eight sinks where it left
# three or four behind the clock gates (run record: clock tree power).
set_opt_config -area_per_power 1

# Lined-up registers lie farther from their logic. High effort gives setup
# repair more rounds, which wins that back on the placed layout.
set_effort high

# The tree stage's setup repair stops where a step costs more area than its
# slack is worth at the default price of period. There a percent of period
# is priced at five percent of area, so that the repair closes the placed
# layout on estimates; every other stage keeps the default price.
set_opt_config -area_per_period [expr {[info exists ::layout_stage] && $::layout_stage eq "cts" ? 5 : 1.2}]
