// Linear interpolation between neighbouring gain table entries.
module gain_interpolator (
    input  wire               clk,
    input  wire        [31:0] entry_even,
    input  wire        [31:0] entry_odd,
    input  wire        [5:0]  entry_weight_even,
    input  wire        [5:0]  entry_weight_odd,
    output reg  signed [15:0] gain_i,
    output reg  signed [15:0] gain_q
);

    // WEIGHTED ENTRIES

    wire signed [15:0] even_i = entry_even[15:0];
    wire signed [15:0] even_q = entry_even[31:16];
    wire signed [15:0] odd_i = entry_odd[15:0];
    wire signed [15:0] odd_q = entry_odd[31:16];
    wire signed [6:0]  even_factor = {1'b0, entry_weight_even};
    wire signed [6:0]  odd_factor = {1'b0, entry_weight_odd};

    reg signed [20:0] even_part_i;
    reg signed [20:0] even_part_q;
    reg signed [20:0] odd_part_i;
    reg signed [20:0] odd_part_q;

    always @(posedge clk) begin
        even_part_i <= even_i * even_factor;
        even_part_q <= even_q * even_factor;
        odd_part_i <= odd_i * odd_factor;
        odd_part_q <= odd_q * odd_factor;
    end

    // SUM AND ROUND

    wire signed [15:0] sum_i;
    wire signed [15:0] sum_q;
    wire        [4:0]  unused_fraction_i;
    wire        [4:0]  unused_fraction_q;

    assign {sum_i, unused_fraction_i} = even_part_i + odd_part_i + 21'sd16;
    assign {sum_q, unused_fraction_q} = even_part_q + odd_part_q + 21'sd16;

    always @(posedge clk) begin
        gain_i <= sum_i;
        gain_q <= sum_q;
    end

endmodule
