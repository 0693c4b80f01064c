// Freeze sampling for the lane periods and distribution of the step fields.
module adaptation_control (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [1:0]  phase,
    input  wire        freeze,
    input  wire [11:0] step,          // {SH, SG, SW}
    output reg         freeze_sample,
    output reg         frozen,
    output wire [3:0]  step_output,
    output wire [3:0]  step_table,
    output wire [3:0]  step_input
);

    // The lanes take freeze_sample at the end of a phase-3 cycle, so in that
    // cycle it must carry the bit held one cycle earlier.
    always @(posedge clk) begin
        if (!reset_n) begin
            freeze_sample <= 1'b0;
        end else begin
            freeze_sample <= freeze;
        end
    end

    // Freeze state of the current period
    always @(posedge clk) begin
        if (!reset_n) begin
            frozen <= 1'b0;
        end else if (phase == 2'd3) begin
            frozen <= freeze_sample;
        end
    end

    // Step fields, used in the cycle they are held
    assign step_output = step[3:0];
    assign step_table = step[7:4];
    assign step_input = step[11:8];

endmodule
