include = ["signoff/echo_canceller.limits.toml", "signoff/canceller.common.toml", "signoff/echo_canceller.common.toml", "signoff/echo_canceller.faults.toml"]

# The release's layout, which make rebuilds from its own commit.
[vars]
base = "build/releases/1.3/build/echo_canceller"
change = "METAL_CHANGE=eco/status_clipped"

# The whole new synthesis of the changed RTL, as after any functional change.
# Its multipliers are built otherwise than release 1.3's, whose netlist the
# layout carries, and the proof leaves 488 of their registers undecided; the
# pending row says so.
[files]
synth = "$build/synth/synth.v"
def = "$build/final/final.def"
gds = "$build/fill/fill.gds"

# CHANGE
# Metal only: the release's cells in their places, fill included, and its
# clock tree. The change's wires and vias lie on Metal1 to Metal5, so the
# layers above them are held. The clipped flag's flop is a spare that joins
# a leaf of the core clock.
[frozen]
start = "$base/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_019_00"]
reason = "the spare flop of STATUS bit 2 takes its clock from a leaf of the core clock with room for one more sink"

# A stream cut short must stop the mask list, which would otherwise name no
# layer at all.
[[fault]]
name = "mask_list_stream_cut"
build = "head -c 1000000 $build/fill/fill.gds > $build/fill/cut.gds && mv $build/fill/cut.gds $build/fill/fill.gds"
command = "make -o $build/fill/fill.gds -o $build/final/final.gds -o $build/final/final.odb -o $base/fill/fill.gds -o $base/final/final.gds mask-list BUILD_DIR=$build ECO_CHANGE= $change"
says = "gds_layer_diff: FAIL, cannot read"
needs = ["$build/fill/fill.gds", "$base/fill/fill.gds"]

# The equivalence proof reads the new synthesis with its stages and the
# change's netlist, which the layout implements.
[[fault]]
name = "equivalence_gate_changed"
build = "python3 tests/faults/damage_def.py $build/final/final.def --master sg13g2_nand2_1 sg13g2_nor2_1"
command = "make -o $build/final/final.odb -o $build/synth/synth.v equivalence BUILD_DIR=$build THREADS=4 ECO_CHANGE= $change"
says = "equivalence: FAIL, the change's netlist and final differ"
needs = ["$build/final/final.def", "$build/synth/synth.v", "$build/synth/stages/*", "$build/eco/synth.v"]
