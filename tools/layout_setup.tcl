# Crosstalk cures add buffers that no limit of the specification asks for.
set_signoff_parts -noise_cures 0

# Synthesis builds the logic for the period, so repair only sizes and
# buffers it and rebuilds no cone. Slack beyond the target goes back to
# area and power.
set_opt_config -keep_logic 1 -spend_slack 1
