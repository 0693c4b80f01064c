# A register that holds itself through a multiplexer and drives a buffer
# that goes nowhere, which the unread check must name.
[[fault]]
name = "unread_register_added"
build = '''sed -i 's/^endmodule$/ sg13g2_dfrbpq_1 unread_fault_register (.CLK(clk), .RESET_B(rst_n), .D(unread_fault_hold), .Q(unread_fault_q));\n sg13g2_mux2_1 unread_fault_mux (.A0(unread_fault_q), .A1(rx_valid), .S(rx_valid), .X(unread_fault_hold));\n sg13g2_buf_1 unread_fault_buffer (.A(unread_fault_q), .X(unread_fault_out));\nendmodule/' $build/final/final.v && grep -q unread_fault_register $build/final/final.v'''
command = "make -o $build/final/final.odb check-unread DESIGN=echo_canceller_compact BUILD_DIR=$build"
says = "FAIL  unread_fault_register"
needs = ["$build/final/final.v"]

# A 64-word macro turned away from the band between the rows.
[[fault]]
name = "floorplan_line_flipped"
build = "python3 tests/faults/damage_def.py $build/clone/clone.def --flip u_core.u_line_magnitude.u_macro"
command = "make -o $build/clone/clone.odb -o $build/eco/eco.odb check-floorplan DESIGN=echo_canceller_compact BUILD_DIR=$build"
says = "u_core.u_line_magnitude in the south row is N"
needs = ["$build/clone/clone.def", "$build/scan/scan.def"]

# A 64-word model whose meeting check never arms must fail the collision run.
[[fault]]
patch = "tests/faults/collision_never_armed.patch"
command = "make collision-check DESIGN=echo_canceller_compact BUILD_DIR=$build"
says = "FAIL"
