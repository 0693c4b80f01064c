include = ["signoff/echo_canceller_long.limits.toml", "signoff/canceller.common.toml"]
design = "design_long.json"

[files]
synth = "$build/synth/synth.v"
def = "$build/final/final.def"
gds = "$build/final/final.gds"

# The flow's build folder, which 'make signoff' passes on.
[vars]
build = "build/echo_canceller_long"

# POWER
# Typical corner, functional mode, the testbench's sustained workload. The
# budget scales release 2.0's breakdown by what the 16 taps add
# (specification, Derivative).
[[goal]]
figure = "power_mw"
max = 230
