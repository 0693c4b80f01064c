// Regressor history in one SRAM, read back at a fixed distance behind the write.
module delay_line #(
    parameter WIDTH = 32,
    parameter OFFSET = 2
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             init_active,
    input  wire [7:0]       cycle_address,
    input  wire [WIDTH-1:0] write_data,
    output reg  [WIDTH-1:0] read_data,

    output wire             sram_a_enable,
    output wire             sram_a_write,
    output wire [7:0]       sram_a_address,
    output wire [31:0]      sram_a_write_data,
    output wire             sram_b_enable,
    output wire             sram_b_write,
    output wire [7:0]       sram_b_address,
    output wire [31:0]      sram_b_write_data,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0]      sram_b_read_data
    // verilator lint_on UNUSEDSIGNAL
);

    localparam [7:0] DISTANCE = OFFSET[7:0];

    wire [31:0] word;
    reg         read_issued;

    // WORD LAYOUT
    generate
        if (WIDTH < 32) begin : g_padded
            assign word = {{(32 - WIDTH){1'b0}}, write_data};
        end else begin : g_full
            assign word = write_data;
        end
    endgenerate

    // WRITE PORT
    assign sram_a_enable = 1'b1;
    assign sram_a_write = 1'b1;
    assign sram_a_address = cycle_address;
    assign sram_a_write_data = init_active ? 32'd0 : word;

    // READ PORT
    assign sram_b_enable = !init_active;
    assign sram_b_write = 1'b0;
    assign sram_b_address = cycle_address - DISTANCE;
    assign sram_b_write_data = 32'd0;

    // Words read during memory_init would be uninitialized, so the read is
    // skipped and the register is cleared until the first real read arrives.
    // The clear is the only gate between the macro output and the register,
    // and it fits in the margin left after the read access.
    always @(posedge clk) begin
        if (!reset_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= !init_active;
        end
    end

    always @(posedge clk) begin
        if (read_issued) begin
            read_data <= sram_b_read_data[WIDTH-1:0];
        end else begin
            read_data <= {WIDTH{1'b0}};
        end
    end

endmodule
