// Regressor history in one SRAM, read back at a fixed distance behind the write.
module delay_line #(
    parameter WIDTH = 32,
    parameter OFFSET = 2,
    parameter EVERY_CYCLE = 1,  // 0: one access a period on each port
    parameter READ_PHASE = 0    // phase of the read when EVERY_CYCLE is 0
) (
    input  wire             clk,
    input  wire             reset_n,
    // verilator lint_off UNUSEDSIGNAL
    input  wire             scan_mode,  // unused by a line read every cycle
    // verilator lint_on UNUSEDSIGNAL
    input  wire             init_active,
    input  wire [7:0]       cycle_address,
    input  wire [WIDTH-1:0] write_data,
    output reg  [WIDTH-1:0] read_data,

    // Port A only writes and port B only reads. Those constants, the word's
    // bits above WIDTH and the port A enable of a line written in every cycle
    // are tied where the SRAM is instantiated, since synthesis keeps this
    // unit's ports and would leave a gate with a tied input at the macro.
    output wire             sram_a_enable,
    output wire [7:0]       sram_a_address,
    output wire [WIDTH-1:0] sram_a_write_data,
    output wire             sram_b_enable,
    output wire [7:0]       sram_b_address,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0]      sram_b_read_data
    // verilator lint_on UNUSEDSIGNAL
);

    localparam [7:0] DISTANCE = OFFSET[7:0];
    localparam [1:0] FIRST_PHASE = READ_PHASE[1:0];
    localparam [1:0] WRITE_PHASE = FIRST_PHASE - DISTANCE[1:0];

    reg         read_issued;

    // ACCESS CYCLES
    // A sparse line serves a reader that takes one word a period. Only the
    // words that reach it are written, in the phase that lies the read offset
    // ahead of the read, which keeps each port idle three cycles in four.
    wire [1:0] phase = cycle_address[1:0];
    wire       write_cycle = (EVERY_CYCLE != 0) || (phase == WRITE_PHASE);
    wire       read_cycle = (EVERY_CYCLE != 0) || (phase == FIRST_PHASE);

    // WRITE PORT
    assign sram_a_enable = init_active | write_cycle;
    assign sram_a_address = cycle_address;
    assign sram_a_write_data = init_active ? {WIDTH{1'b0}} : write_data;

    // READ PORT
    assign sram_b_enable = !init_active & read_cycle;
    assign sram_b_address = cycle_address - DISTANCE;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= sram_b_enable;
        end
    end

    // READ REGISTER
    // Words read during memory_init would be uninitialized, so the read is
    // skipped and the register is cleared until the first real read arrives.
    // The clear is the only gate between the macro output and the register,
    // and it fits in the margin left after the read access. A sparse line's
    // register holds its word between reads behind a clock gate.
    wire read_clk;

    generate
        if (EVERY_CYCLE != 0) begin : g_every
            assign read_clk = clk;
        end else begin : g_sparse
            wire clear = !reset_n | init_active;

            clock_gate u_read_gate (
                .clk(clk),
                .enable(read_issued | clear),
                .test_enable(scan_mode),
                .gated_clk(read_clk)
            );
        end
    endgenerate

    always @(posedge read_clk) begin
        if (read_issued) begin
            read_data <= sram_b_read_data[WIDTH-1:0];
        end else begin
            read_data <= {WIDTH{1'b0}};
        end
    end

endmodule
