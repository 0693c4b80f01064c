include = ["signoff/echo_canceller.limits.toml", "signoff/canceller.common.toml", "signoff/echo_canceller.common.toml", "signoff/echo_canceller.faults.toml"]

[files]
synth = "$build/synth/synth.v"
def = "$build/final/final.def"
gds = "$build/fill/fill.gds"

# The chip's abstract of the block stays as released: release 2.0's ports,
# pin shapes and order, and outline, which every release since 1.1 kept.
[frozen]
start = "build/releases/2.0/build/echo_canceller/final/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new base-layer layout of the 160 MHz block's released function under the chip's LEF and pin plan"

# The layout is built from the RTL through every stage, with no change on
# a release's spares, and the faults' commands build it so.
[vars]
change = "METAL_CHANGE="

# The equivalence proof reads this build's synthesis netlist and stages.
[[fault]]
name = "equivalence_gate_changed"
build = "python3 tests/faults/damage_def.py $build/final/final.def --master sg13g2_nand2_1 sg13g2_nor2_1"
command = "make -o $build/final/final.odb equivalence BUILD_DIR=$build THREADS=4 ECO_CHANGE= $change"
says = "equivalence: FAIL, the synthesis netlist and final differ"
needs = ["$build/final/final.def", "$build/synth/synth.v", "$build/synth/stages/*"]
