// Cycle counter that sequences memory initialization and the adaptation phase.
module memory_init (
    input  wire       clk,
    input  wire       reset_n,
    output reg        init_active,
    output reg        init_done,
    output wire [7:0] cycle_address,
    output wire [7:0] next_cycle_address,
    output wire       next_init_active,
    output wire [1:0] phase,
    output wire [7:0] period_count
);

    reg  [9:0] cycle_count;  // c mod 1024
    wire [9:0] next_cycle_count;

    // CYCLE COUNT
    // The next values are outputs too, for registers that must hold a
    // cycle's value at its start.
    assign next_cycle_count = reset_n ? cycle_count + 10'd1 : 10'd0;

    always @(posedge clk) begin
        cycle_count <= next_cycle_count;
    end

    // Initialization ends with cycle 255
    assign next_init_active = !reset_n | (init_active & (cycle_count[7:0] != 8'd255));

    always @(posedge clk) begin
        init_active <= next_init_active;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            init_done <= 1'b0;
        end else if (cycle_count[7:0] == 8'd255) begin
            init_done <= 1'b1;
        end
    end

    assign cycle_address = cycle_count[7:0];
    assign next_cycle_address = next_cycle_count[7:0];
    assign phase = cycle_count[1:0];
    assign period_count = cycle_count[9:2];

endmodule
