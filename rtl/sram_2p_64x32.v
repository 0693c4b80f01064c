// Two-port 64x32 SRAM behind the 256-word wrapper's ports, addressed modulo 64.
module sram_2p_64x32 (
    input  wire        clk,
    input  wire        a_enable,
    input  wire        a_write,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  a_address,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0] a_write_data,
    output wire [31:0] a_read_data,
    input  wire        b_enable,
    input  wire        b_write,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [7:0]  b_address,
    // verilator lint_on UNUSEDSIGNAL
    input  wire [31:0] b_write_data,
    output wire [31:0] b_read_data
);

    // The datasheet requires A_DLY and B_DLY tied high.
    RM_IHPSG13_2P_64x32_c2 u_macro (
        .A_CLK(clk),
        .A_MEN(a_enable),
        .A_WEN(a_enable & a_write),
        .A_REN(a_enable & ~a_write),
        .A_ADDR(a_address[5:0]),
        .A_DIN(a_write_data),
        .A_DLY(1'b1),
        .A_DOUT(a_read_data),
        .B_CLK(clk),
        .B_MEN(b_enable),
        .B_WEN(b_enable & b_write),
        .B_REN(b_enable & ~b_write),
        .B_ADDR(b_address[5:0]),
        .B_DIN(b_write_data),
        .B_DLY(1'b1),
        .B_DOUT(b_read_data)
    );

endmodule
