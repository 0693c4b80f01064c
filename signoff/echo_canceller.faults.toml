[[fault]]
name = "views_slow_spef"
build = "bash tests/faults/views_slow_spef.sh $build/views"
command = "make check-views BUILD_DIR=$build ECO_CHANGE= $change"
says = "FAIL  slow SPEF holds more capacitance than the fast one"
needs = ["$build/views/*", "$build/final/final.def", "$build/final/final.gds", "$build/clone/clone_report.txt"]

# OWN CHECKS
# The copies lack the stage databases (over 1 MB), so each command names with
# -o the database that its target waits for, and make hashes no stage.
# check-route calls check-slack in a sub-make, which gets its -o by MAKEFLAGS.
[[fault]]
name = "scan_chains_crossed"
build = "python3 tests/faults/damage_def.py $build/final/final.def --swap-scan u_axi_slave. u_canceller_output."
command = "make -o $build/clone/clone.odb -o $build/final/final.odb scan-shift BUILD_DIR=$build ECO_CHANGE= $change"
says = "scan_shift: FAIL"

# A sparse line written in every cycle is correct at the ports and only costs
# power, so the bench cannot see it and the access check must.
[[fault]]
patch = "tests/faults/sparse_write_every_cycle.patch"
command = "make access-check BUILD_DIR=$build ECO_CHANGE= $change"
says = "access: FAIL"

[[fault]]
patch = "tests/faults/reset_receive_valid.patch"
command = "make reset-x BUILD_DIR=$build ECO_CHANGE= $change"
says = "reset_x core: FAIL"

# A SPEF read in femtofarads makes the wires too fast, and the stage report
# finds a stage that no longer fills half the period.
[[fault]]
name = "stages_spef_femtofarads"
build = '''sed -i 's/^\(\*C_UNIT [0-9.]*\) PF$/\1 FF/' $build/views/echo_canceller_slow.spef && grep -q '^\*C_UNIT [0-9.]* FF$' $build/views/echo_canceller_slow.spef'''
command = "make stages BUILD_DIR=$build ECO_CHANGE= $change"
says = "FAIL"
needs = ["$build/views/echo_canceller_slow.spef", "$build/final/final.def"]

[[fault]]
name = "clone_table_copies"
build = '''awk '!done && NF == 5 && $1 != "register" { $3 += 1; done = 1 } 1' $build/clone/clone_report.txt > $build/clone/damaged.txt && mv $build/clone/damaged.txt $build/clone/clone_report.txt'''
command = "make -o $build/final/final.odb check-clones BUILD_DIR=$build ECO_CHANGE= $change"
says = "check_clones: FAIL"
needs = ["$build/final/final.def"]

[[fault]]
name = "clone_copy_removed"
build = "python3 tests/faults/damage_def.py $build/final/final.def --remove-first '.*_clone0'"
command = "make -o $build/final/final.odb check-clones BUILD_DIR=$build ECO_CHANGE= $change"
says = "check_clones: FAIL"
needs = ["$build/final/final.def"]

[[fault]]
name = "floorplan_macro_flipped"
build = "python3 tests/faults/damage_def.py $build/clone/clone.def --flip u_bulk_delay.u_macro"
command = "make -o $build/clone/clone.odb -o $build/eco/eco.odb check-floorplan BUILD_DIR=$build ECO_CHANGE= $change"
says = "u_bulk_delay in the north row is FS"
needs = ["$build/clone/clone.def", "$build/scan/scan.def"]

[[fault]]
patch = "tests/faults/model_truncated_u.patch"
command = "make model-check BUILD_DIR=$build ECO_CHANGE= $change"
says = "FAIL formulas"

[[fault]]
patch = "tests/faults/model_id_version.patch"
command = "make cases-check BUILD_DIR=$build ECO_CHANGE= $change"
says = "diff -r tests/cases/"

[[fault]]
name = "topmetal2_strap"
build = "python3 tests/faults/draw_topmetal2.py $build/final/final.gds"
command = "make -o $build/final/final.gds topmetal2 BUILD_DIR=$build ECO_CHANGE= $change"
says = "FAIL: TM2.bR"
needs = ["$build/final/final.gds"]

[[fault]]
name = "route_report_antenna"
build = "sed -i 's/^antenna violations 0$/antenna violations 1/' $build/final/route_checks.rpt && grep -q '^antenna violations 1$' $build/final/route_checks.rpt"
command = "make -o $build/final/final.odb check-route BUILD_DIR=$build MAKEFLAGS='-o $build/clone/clone.odb -o $build/final/final.odb' ECO_CHANGE= $change"
says = "antenna violations: 1"

[[fault]]
name = "route_report_no_count"
build = "sed -i '/^unrouted nets /d' $build/final/route_checks.rpt"
command = "make -o $build/final/final.odb check-route BUILD_DIR=$build MAKEFLAGS='-o $build/clone/clone.odb -o $build/final/final.odb' ECO_CHANGE= $change"
says = "no count of unrouted nets"

# SPARE AND TIE CELLS
[[fault]]
name = "spares_island_moved"
build = "python3 tests/faults/damage_def.py $build/final/final.def --move 'spare_000_.*' 1500 0"
command = "make -o $build/final/final.odb check-spares BUILD_DIR=$build ECO_CHANGE= $change"
says = "FAIL  coverage"
needs = ["$build/final/final.def"]

[[fault]]
name = "spares_input_on_function_net"
build = "python3 tests/faults/damage_def.py $build/final/final.def --reconnect spare_000_01 A rx_valid"
command = "make -o $build/final/final.odb check-spares BUILD_DIR=$build ECO_CHANGE= $change"
says = "spare_000_01 A is on net rx_valid"
needs = ["$build/final/final.def"]

[[fault]]
name = "spares_input_dropped"
build = "python3 tests/faults/damage_def.py $build/final/final.def --disconnect spare_000_01 A"
command = "make -o $build/final/final.odb check-spares BUILD_DIR=$build ECO_CHANGE= $change"
says = "spare_000_01 A is on no net"
needs = ["$build/final/final.def"]

[[fault]]
name = "ties_buffered"
build = "python3 tests/faults/damage_def.py $build/final/final.def --buffer-tie tie_high_00000"
command = "make -o $build/final/final.odb check-spares BUILD_DIR=$build ECO_CHANGE= $change"
says = "tie_high_00000_damage_buffer (sg13g2_buf_1) sits on constant net"
needs = ["$build/final/final.def"]

[[fault]]
name = "ties_moved_far"
build = "python3 tests/faults/damage_def.py $build/final/final.def --move tie_high_00000 200 0"
command = "make -o $build/final/final.odb check-spares BUILD_DIR=$build ECO_CHANGE= $change"
says = "FAIL  tie cells"
needs = ["$build/final/final.def"]

[[fault]]
name = "spares_island_removed"
build = "python3 tests/faults/damage_def.py $build/final/final.def --remove 'spare_045_.*'"
command = "make -o $build/final/final.odb check-spares BUILD_DIR=$build ECO_CHANGE= $change"
says = "island 045 is missing"
needs = ["$build/final/final.def"]

[[fault]]
name = "ties_pin_on_port_buffer"
build = "python3 tests/faults/damage_def.py $build/final/final.def --reconnect u_line_xd.u_macro 'A_BIST_BM[0]' 's_axi_bresp[0]'"
command = "make -o $build/final/final.odb check-spares BUILD_DIR=$build ECO_CHANGE= $change"
says = "drives port s_axi_bresp[0] and also u_line_xd.u_macro A_BIST_BM[0]"
needs = ["$build/final/final.def"]

[[fault]]
name = "spares_tie_high_made_low"
build = "python3 tests/faults/damage_def.py $build/final/final.def --set-master spare_000_tie07 sg13g2_tielo"
command = "make -o $build/final/final.odb check-spares BUILD_DIR=$build ECO_CHANGE= $change"
says = "island 000 has 0 tie-highs, not 1"
needs = ["$build/final/final.def"]

[[fault]]
name = "ties_nine_loads"
build = "python3 tests/faults/damage_def.py $build/final/final.def --fill-tie tie_high_00000 9"
command = "make -o $build/final/final.odb check-spares BUILD_DIR=$build ECO_CHANGE= $change"
says = "tie_high_00000 holds 9 pins, over 8"
needs = ["$build/final/final.def"]

# The flag's clear on a clipped sample in the clear's own cycle, which only
# the clipped case's clear meetings reach.
[[fault]]
patch = "tests/faults/clipped_flag_clear_cycle.patch"
command = "make bench-run BUILD_DIR=$build ECO_CHANGE= $change BENCH_RUNS='+test=registers +then=clipped'"
says = "bench test=registers,then=clipped: FAIL"

# A register that holds itself through a multiplexer and drives a buffer
# that goes nowhere, which the unread check must name.
[[fault]]
name = "unread_register_added"
build = '''sed -i 's/^endmodule$/ sg13g2_dfrbpq_1 unread_fault_register (.CLK(clk), .RESET_B(rst_n), .D(unread_fault_hold), .Q(unread_fault_q));\n sg13g2_mux2_1 unread_fault_mux (.A0(unread_fault_q), .A1(rx_valid), .S(rx_valid), .X(unread_fault_hold));\n sg13g2_buf_1 unread_fault_buffer (.A(unread_fault_q), .X(unread_fault_out));\nendmodule/' $build/final/final.v && grep -q unread_fault_register $build/final/final.v'''
command = "make -o $build/final/final.odb check-unread BUILD_DIR=$build ECO_CHANGE= $change"
says = "FAIL  unread_fault_register"
needs = ["$build/final/final.v"]
