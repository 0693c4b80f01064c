// Two-port 256x32 SRAM model that flags every same-address meeting of the ports.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output reg  [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    // verilator lint_off UNUSEDSIGNAL
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [7:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output reg  [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [7:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
    // verilator lint_on UNUSEDSIGNAL
);

    reg [31:0] memory [0:255];

    // PORT ACCESSES
    wire a_write = A_MEN & A_WEN;
    wire a_read = A_MEN & A_REN;
    wire b_write = B_MEN & B_WEN;
    wire b_read = B_MEN & B_REN;
    wire same_address = A_ADDR == B_ADDR;

    // The macro has no arbitration between its ports. A write that meets any
    // access of the other port on one address leaves both the word and the
    // read data undefined, so the model inverts them to make the fault visible.
    wire a_meets_b = same_address & ((a_write & (b_write | b_read)) | (b_write & a_read));

    // CHECK ARMING
    // Until reset reaches the logic that drives the enables they are arbitrary,
    // so the meeting check is armed once one port has been idle for eight
    // cycles in a row, which memory_init gives every macro.
    reg [3:0] idle_run = 4'd0;
    reg       armed = 1'b0;

    always @(posedge A_CLK) begin
        if (A_MEN !== 1'b1 || B_MEN !== 1'b1) begin
            idle_run <= (idle_run == 4'd8) ? idle_run : idle_run + 4'd1;
        end else begin
            idle_run <= 4'd0;
        end
        if (idle_run == 4'd8) begin
            armed <= 1'b1;
        end
    end

    wire [31:0] a_merged = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    wire [31:0] b_merged = (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);

    // PORT A
    always @(posedge A_CLK) begin
        assert (!armed || a_meets_b !== 1'b1) else $error("%m: port A meets port B at address %0d", A_ADDR);
        assert (!A_MEN || A_DLY) else $error("%m: A_DLY must be tied high");
        if (a_write) begin
            memory[A_ADDR] <= a_meets_b ? ~a_merged : a_merged;
        end
        if (a_write & a_read) begin
            A_DOUT <= a_meets_b ? ~a_merged : a_merged;
        end else if (a_read) begin
            A_DOUT <= a_meets_b ? ~memory[A_ADDR] : memory[A_ADDR];
        end
    end

    // PORT B
    always @(posedge B_CLK) begin
        assert (!armed || a_meets_b !== 1'b1) else $error("%m: port B meets port A at address %0d", B_ADDR);
        assert (!B_MEN || B_DLY) else $error("%m: B_DLY must be tied high");
        if (b_write) begin
            memory[B_ADDR] <= a_meets_b ? ~b_merged : b_merged;
        end
        if (b_write & b_read) begin
            B_DOUT <= a_meets_b ? ~b_merged : b_merged;
        end else if (b_read) begin
            B_DOUT <= a_meets_b ? ~memory[B_ADDR] : memory[B_ADDR];
        end
    end

endmodule
