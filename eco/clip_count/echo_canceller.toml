include = ["signoff/echo_canceller.limits.toml", "signoff/canceller.common.toml", "signoff/echo_canceller.common.toml"]

# The released layout, which make rebuilds from the RTL as it was released.
[vars]
base = "build/echo_canceller.base"

# The layout implements the released synthesis netlist with the cones of the
# changed registers from the synthesis of the changed RTL, so that netlist is
# the one it is proved against. The whole new synthesis builds the multipliers
# and lane products otherwise, and the proof left them undecided.
[files]
synth = "$build/route/synth.v"
def = "$build/final/final.def"
gds = "$build/fill/fill.gds"

# CHANGE
[frozen]
start = "$base/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_101987_",
    "_101988_",
    "_101990_",
    "_101992_",
    "_101994_",
    "_101996_",
    "_101997_",
    "_101998_",
    "_112226_",
    "_112532_",
    "_116964_",
    "_116965_",
    "_116966_",
    "_116967_",
    "_116968_",
    "_116969_",
    "_117508_",
    "_117509_",
    "_117511_",
    "_117512_",
    "_117513_",
    "_117514_",
    "_117515_",
    "_117516_",
    "_117517_",
    "_117518_",
    "_117519_",
    "_117520_",
    "_129522_",
    "_129523_",
    "_129524_",
    "_129527_",
    "_129528_",
    "_129529_",
    "_129530_",
    "_129531_",
    "_129532_",
    "_129533_",
    "_129534_",
    "_129535_",
    "_129536_",
    "_129537_",
    "_129538_",
    "_139296_",
    "_144452_",
    "_144453_",
    "_144454_",
    "_144455_",
    "_144456_",
    "_144458_",
    "_144459_",
    "_144460_",
    "_144461_",
    "_144462_",
    "_144463_",
    "_144464_",
    "_144465_",
    "_144466_",
    "_144467_",
    "_144468_",
    "_144469_",
    "_144470_",
    "_144471_",
    "_144472_",
    "_144473_",
    "_144474_",
    "_144475_",
    "_144476_",
    "_144477_",
    "_144478_",
    "_144479_",
    "_144480_",
    "_144481_",
    "_144482_",
    "_144483_",
    "_144484_",
    "_144485_",
    "_144486_",
    "_144487_",
    "_144488_",
    "_144489_",
    "_144490_",
    "_144491_",
    "_144492_",
    "_144493_",
    "_144494_",
    "_144495_",
    "_144496_",
    "_144497_",
    "_144498_",
    "_144499_",
    "_144500_",
    "_144501_",
    "_144502_",
    "_144503_",
    "_144504_",
    "_144505_",
    "_152005_",
    "_152006_",
    "_152007_",
    "_152014_",
    "_157577_",
    "_157578_",
    "_157579_",
    "_157580_",
    "_157581_",
    "_157582_",
    "_157583_",
    "rebuffer3080",
    "rebuffer3081",
    "rebuffer3084",
    "rebuffer3085",
    "rebuffer3086",
    "rebuffer3087",
    "rebuffer4178",
    "rebuffer4830",
    "rebuffer9289",
    "u_canceller_output.clipped_i$_DFF_P_",
    "u_canceller_output.clipped_q$_DFF_P_",
    "u_control_registers.clip_count*",
]
reason = "the change removes the released gates that drove only the old read and error flags, which nothing reads now, and clocks the clip count's flops from leaves of the released tree"

# FAULTS

[[fault]]
name = "views_slow_spef"
build = "bash tests/faults/views_slow_spef.sh $build/views"
command = "make check-views BUILD_DIR=$build"
says = "FAIL  slow SPEF holds more capacitance than the fast one"
needs = ["$build/views/*", "$build/final/final.def", "$build/final/final.gds", "$build/clone/clone_report.txt"]

# OWN CHECKS
# The copies lack the stage databases (over 1 MB), so each command names with
# -o the database that its target waits for, and make hashes no stage.
# check-route calls check-slack in a sub-make, which gets its -o by MAKEFLAGS.
[[fault]]
name = "scan_chains_crossed"
build = "python3 tests/faults/damage_def.py $build/final/final.def --swap-scan u_axi_slave. u_canceller_output."
command = "make -o $build/final/final.odb scan-shift BUILD_DIR=$build"
says = "scan_shift: FAIL"

# A sparse line written in every cycle is correct at the ports and only costs
# power, so the bench cannot see it and the access check must.
[[fault]]
patch = "tests/faults/sparse_write_every_cycle.patch"
command = "make access-check BUILD_DIR=$build"
says = "access: FAIL"

[[fault]]
patch = "tests/faults/reset_receive_valid.patch"
command = "make reset-x BUILD_DIR=$build"
says = "reset_x core: FAIL"

# A SPEF read in femtofarads makes the wires too fast, and the stage report
# finds a stage that no longer fills half the period.
[[fault]]
name = "stages_spef_femtofarads"
build = '''sed -i 's/^\(\*C_UNIT [0-9.]*\) PF$/\1 FF/' $build/views/echo_canceller_slow.spef && grep -q '^\*C_UNIT [0-9.]* FF$' $build/views/echo_canceller_slow.spef'''
command = "make stages BUILD_DIR=$build"
says = "FAIL"
needs = ["$build/views/echo_canceller_slow.spef", "$build/final/final.def"]

[[fault]]
name = "clone_table_copies"
build = '''awk '!done && NF == 5 && $1 != "register" { $3 += 1; done = 1 } 1' $build/clone/clone_report.txt > $build/clone/damaged.txt && mv $build/clone/damaged.txt $build/clone/clone_report.txt'''
command = "make -o $build/final/final.odb check-clones BUILD_DIR=$build"
says = "check_clones: FAIL"
needs = ["$build/final/final.def"]

[[fault]]
name = "clone_copy_removed"
build = "python3 tests/faults/damage_def.py $build/final/final.def --remove-first '.*_clone0'"
command = "make -o $build/final/final.odb check-clones BUILD_DIR=$build"
says = "check_clones: FAIL"
needs = ["$build/final/final.def"]

[[fault]]
name = "floorplan_macro_flipped"
build = "python3 tests/faults/damage_def.py $build/clone/clone.def --flip u_bulk_delay.u_macro"
command = "make -o $build/route/route.odb check-floorplan BUILD_DIR=$build"
says = "u_bulk_delay in the north row is FS"
needs = ["$build/clone/clone.def", "$build/scan/scan.def"]

[[fault]]
patch = "tests/faults/model_truncated_u.patch"
command = "make model-check BUILD_DIR=$build"
says = "FAIL formulas"

[[fault]]
patch = "tests/faults/model_id_version.patch"
command = "make cases-check BUILD_DIR=$build"
says = "diff -r tests/cases/"

[[fault]]
name = "topmetal2_strap"
build = "python3 tests/faults/draw_topmetal2.py $build/final/final.gds"
command = "make -o $build/final/final.gds topmetal2 BUILD_DIR=$build"
says = "FAIL: TM2.bR"
needs = ["$build/final/final.gds"]

[[fault]]
name = "route_report_antenna"
build = "sed -i 's/^antenna violations 0$/antenna violations 1/' $build/final/route_checks.rpt && grep -q '^antenna violations 1$' $build/final/route_checks.rpt"
command = "make -o $build/final/final.odb check-route BUILD_DIR=$build MAKEFLAGS='-o $build/final/final.odb'"
says = "antenna violations: 1"

[[fault]]
name = "route_report_no_count"
build = "sed -i '/^unrouted nets /d' $build/final/route_checks.rpt"
command = "make -o $build/final/final.odb check-route BUILD_DIR=$build MAKEFLAGS='-o $build/final/final.odb'"
says = "no count of unrouted nets"

[[fault]]
name = "equivalence_gate_changed"
build = "python3 tests/faults/damage_def.py $build/final/final.def --master sg13g2_nand2_1 sg13g2_nor2_1"
command = "make -o $build/final/final.odb equivalence BUILD_DIR=$build THREADS=4"
says = "equivalence: FAIL, the change's netlist and final differ"
needs = ["$build/final/final.def", "$build/synth/synth.v", "$build/synth/stages/*", "$build/route/synth.v"]

# The released RTL must come back from the change's patch exactly.
[[fault]]
name = "released_rtl_checksum"
build = "sed -i '1s/^[0-9a-f]\\{8\\}/00000000/' eco/clip_count/base_rtl.sha256"
command = "make base-rtl BUILD_DIR=$build"
says = "FAILED"
