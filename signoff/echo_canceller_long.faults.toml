# A register that holds itself through a multiplexer and drives a buffer
# that goes nowhere, which the unread check must name.
[[fault]]
name = "unread_register_added"
build = '''sed -i 's/^endmodule$/ sg13g2_dfrbpq_1 unread_fault_register (.CLK(clk), .RESET_B(rst_n), .D(unread_fault_hold), .Q(unread_fault_q));\n sg13g2_mux2_1 unread_fault_mux (.A0(unread_fault_q), .A1(rx_valid), .S(rx_valid), .X(unread_fault_hold));\n sg13g2_buf_1 unread_fault_buffer (.A(unread_fault_q), .X(unread_fault_out));\nendmodule/' $build/final/final.v && grep -q unread_fault_register $build/final/final.v'''
command = "make -o $build/final/final.odb check-unread DESIGN=echo_canceller_long BUILD_DIR=$build"
says = "FAIL  unread_fault_register"
needs = ["$build/final/final.v"]
