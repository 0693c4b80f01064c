// Cycle counter that sequences memory initialization and the adaptation phase.
module memory_init (
    input  wire       clk,
    input  wire       reset_n,
    output reg        init_active,
    output reg        init_done,
    output wire [7:0] cycle_address,
    output wire [1:0] phase,
    output wire [7:0] period_count
);

    reg [9:0] cycle_count;  // c mod 1024

    always @(posedge clk) begin
        if (!reset_n) begin
            cycle_count <= 10'd0;
        end else begin
            cycle_count <= cycle_count + 10'd1;
        end
    end

    // Initialization ends with cycle 255
    always @(posedge clk) begin
        if (!reset_n) begin
            init_active <= 1'b1;
            init_done <= 1'b0;
        end else if (cycle_count[7:0] == 8'd255) begin
            init_active <= 1'b0;
            init_done <= 1'b1;
        end
    end

    assign cycle_address = cycle_count[7:0];
    assign phase = cycle_count[1:0];
    assign period_count = cycle_count[9:2];

endmodule
