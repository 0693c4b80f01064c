// Model of the kit's two-port 64x22 SRAM, checked for same-address meetings.
module RM_IHPSG13_2P_64x22_c2 (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [5:0]  A_ADDR,
    input  wire [21:0] A_DIN,
    input  wire        A_DLY,
    output wire [21:0] A_DOUT,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [5:0]  B_ADDR,
    input  wire [21:0] B_DIN,
    input  wire        B_DLY,
    output wire [21:0] B_DOUT
);

    sram_2p_checked #(
        .WIDTH(22),
        .ADDRESS_BITS(6)
    ) u_array (
        .A_CLK(A_CLK),
        .A_MEN(A_MEN),
        .A_WEN(A_WEN),
        .A_REN(A_REN),
        .A_ADDR(A_ADDR),
        .A_DIN(A_DIN),
        .A_DLY(A_DLY),
        .A_DOUT(A_DOUT),
        .B_CLK(B_CLK),
        .B_MEN(B_MEN),
        .B_WEN(B_WEN),
        .B_REN(B_REN),
        .B_ADDR(B_ADDR),
        .B_DIN(B_DIN),
        .B_DLY(B_DLY),
        .B_DOUT(B_DOUT)
    );

endmodule
