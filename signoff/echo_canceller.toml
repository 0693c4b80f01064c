include = "signoff/echo_canceller.limits.toml"
design = "design.json"

[files]
synth = "build/echo_canceller/synth/synth.v"
def = "build/echo_canceller/final/final.def"
gds = "build/echo_canceller/final/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The core reset enters a synchronizer like any core-domain input, so it gets
# the stream inputs' budget.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.7]
