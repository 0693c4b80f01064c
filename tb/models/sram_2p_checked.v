// Two-port SRAM array that flags every same-address meeting of its ports.
module sram_2p_checked #(
    parameter WIDTH = 32,
    parameter ADDRESS_BITS = 6
) (
    input  wire                    A_CLK,
    input  wire                    A_MEN,
    input  wire                    A_WEN,
    input  wire                    A_REN,
    input  wire [ADDRESS_BITS-1:0] A_ADDR,
    input  wire [WIDTH-1:0]        A_DIN,
    input  wire                    A_DLY,
    output reg  [WIDTH-1:0]        A_DOUT,
    input  wire                    B_CLK,
    input  wire                    B_MEN,
    input  wire                    B_WEN,
    input  wire                    B_REN,
    input  wire [ADDRESS_BITS-1:0] B_ADDR,
    input  wire [WIDTH-1:0]        B_DIN,
    input  wire                    B_DLY,
    output reg  [WIDTH-1:0]        B_DOUT
);

    reg [WIDTH-1:0] memory [0:(1 << ADDRESS_BITS) - 1];

    // PORT ACCESSES
    wire a_write = A_MEN & A_WEN;
    wire a_read = A_MEN & A_REN;
    wire b_write = B_MEN & B_WEN;
    wire b_read = B_MEN & B_REN;
    wire same_address = A_ADDR == B_ADDR;

    // A write that meets any access of the other port on one address leaves
    // the word and the read data undefined in the macro, so both are inverted
    // here to make the fault visible.
    wire a_meets_b = same_address & ((a_write & (b_write | b_read)) | (b_write & a_read));

    // CHECK ARMING
    // The enables are arbitrary until reset reaches their logic, so the check
    // is armed after eight cycles in a row with one port idle, as in the
    // 256-word model.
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

    // PORT A
    always @(posedge A_CLK) begin
        assert (!armed || a_meets_b !== 1'b1) else $error("%m: port A meets port B at address %0d", A_ADDR);
        assert (!A_MEN || A_DLY) else $error("%m: A_DLY must be tied high");
        if (a_write) begin
            memory[A_ADDR] <= a_meets_b ? ~A_DIN : A_DIN;
        end
        if (a_write & a_read) begin
            A_DOUT <= a_meets_b ? ~A_DIN : A_DIN;
        end else if (a_read) begin
            A_DOUT <= a_meets_b ? ~memory[A_ADDR] : memory[A_ADDR];
        end
    end

    // PORT B
    always @(posedge B_CLK) begin
        assert (!armed || a_meets_b !== 1'b1) else $error("%m: port B meets port A at address %0d", B_ADDR);
        assert (!B_MEN || B_DLY) else $error("%m: B_DLY must be tied high");
        if (b_write) begin
            memory[B_ADDR] <= a_meets_b ? ~B_DIN : B_DIN;
        end
        if (b_write & b_read) begin
            B_DOUT <= a_meets_b ? ~B_DIN : B_DIN;
        end else if (b_read) begin
            B_DOUT <= a_meets_b ? ~memory[B_ADDR] : memory[B_ADDR];
        end
    end

endmodule
