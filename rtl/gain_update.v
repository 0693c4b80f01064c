// Gain table update from the backpropagated error of each applied anchor.
module gain_update #(
    parameter OUT_TAPS = 16
) (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               scan_mode,
    input  wire [7:0]         period_count,
    input  wire [3:0]         step_table,

    input  wire signed [15:0] delta_i,
    input  wire signed [15:0] delta_q,
    input  wire               delta_apply,
    input  wire [29:0]        u_history,
    input  wire [13:0]        magnitude_history,

    output wire               update_read,
    output wire               update_write,
    output reg                update_write_even,
    output reg  [7:0]         update_address_even,
    output reg  [7:0]         update_address_odd,
    output wire [31:0]        update_data_even,
    output wire [31:0]        update_data_odd,
    input  wire [31:0]        pair_even,
    input  wire [31:0]        pair_odd,

    output reg  [5:0]         pair_weight_even,
    output reg  [5:0]         pair_weight_odd
);

    localparam LANES = (OUT_TAPS + 3) / 4;

    // Leak anchors have (period_count - L) mod 256 == 0 at tp. The write
    // cycle tp + 5 always lies one period later, because tp has phase 2.
    localparam [7:0] LEAK_PERIOD = LANES + 1;

    // IN-FLIGHT ANCHORS

    reg [5:1] flight;

    always @(posedge clk) begin
        if (!reset_n) begin
            flight <= 5'd0;
        end else begin
            flight <= {flight[4:1], delta_apply};
        end
    end

    assign update_read = flight[3];
    assign update_write = flight[5];

    wire update_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(delta_apply | flight[1] | flight[2] | flight[3]),
        .test_enable(scan_mode),
        .gated_clk(update_clk)
    );

    // ANCHOR HOLD
    // Anchors come at most every four cycles, so one datapath forms the I
    // part of the increments and then, one cycle behind, the Q part.

    wire signed [14:0] u_i = u_history[14:0];
    wire signed [14:0] u_q = u_history[29:15];

    wire [8:0] index = magnitude_history[13:5];
    wire [4:0] fraction = (&index) ? 5'd0 : magnitude_history[4:0];
    wire [5:0] weight_low = 6'd32 - {1'b0, fraction};
    wire [5:0] weight_high = {1'b0, fraction};

    reg signed [15:0] delta_i_held;
    reg signed [15:0] delta_q_held;
    reg signed [14:0] u_i_held;
    reg signed [14:0] u_q_held;
    reg        [8:0]  index_held;
    reg        [5:0]  weight_even_held;
    reg        [5:0]  weight_odd_held;
    reg        [3:0]  step_held;

    always @(posedge update_clk) begin
        if (delta_apply) begin
            delta_i_held <= delta_i;
            delta_q_held <= delta_q;
            u_i_held <= u_i;
            u_q_held <= u_q;
            index_held <= index;
            weight_even_held <= index[0] ? weight_high : weight_low;
            weight_odd_held <= index[0] ? weight_low : weight_high;
            step_held <= step_table;
        end
    end

    // ERROR TIMES CONJUGATE REGRESSOR
    // P = (dI uI + dQ uQ) + j (dQ uI - dI uQ), I products in tp, Q in tp + 1

    wire signed [15:0] first_delta = flight[1] ? delta_q_held : delta_i;
    wire signed [14:0] first_u = flight[1] ? u_i_held : u_i;
    wire signed [15:0] second_delta = flight[1] ? delta_i_held : delta_q;
    wire signed [14:0] second_u = flight[1] ? u_q_held : u_q;

    reg signed [30:0] product_first;
    reg signed [30:0] product_second;

    always @(posedge update_clk) begin
        product_first <= first_delta * first_u;
        product_second <= second_delta * second_u;
    end

    wire signed [31:0] first_wide = {product_first[30], product_first};
    wire signed [31:0] second_wide = {product_second[30], product_second};
    wire signed [31:0] product = flight[2] ? first_wide - second_wide : first_wide + second_wide;

    // SPLIT ONTO THE PAIR

    wire signed [6:0]  even_factor = {1'b0, weight_even_held};
    wire signed [6:0]  odd_factor = {1'b0, weight_odd_held};
    wire signed [22:0] coarse_even;
    wire signed [22:0] coarse_odd;
    wire        [13:0] unused_fraction_even;
    wire        [13:0] unused_fraction_odd;

    assign {coarse_even, unused_fraction_even} = product * even_factor;
    assign {coarse_odd, unused_fraction_odd} = product * odd_factor;

    reg signed [22:0] scaled_even;
    reg signed [22:0] scaled_odd;

    always @(posedge update_clk) begin
        scaled_even <= coarse_even;
        scaled_odd <= coarse_odd;
    end

    // ROUND BY 15 + SG
    // The low 14 bits were dropped above. Shifting by SG more and rounding
    // off the last bit gives the same result as adding half of 2^(15 + SG).
    // An increment beyond 18 bits saturates the entry whatever its value, so
    // it is clamped there to keep the adders narrow.

    wire signed [22:0] half_even = scaled_even >>> step_held;
    wire signed [22:0] half_odd = scaled_odd >>> step_held;
    wire signed [22:0] rounded_even = {half_even[22], half_even[22:1]} + {22'd0, half_even[0]};
    wire signed [22:0] rounded_odd = {half_odd[22], half_odd[22:1]} + {22'd0, half_odd[0]};
    wire signed [17:0] clamped_even = clamp_increment(rounded_even);
    wire signed [17:0] clamped_odd = clamp_increment(rounded_odd);

    function [17:0] clamp_increment;
        input signed [22:0] value;
        begin
            if (value > 23'sd131071) begin
                clamp_increment = 18'h1ffff;
            end else if (value < -23'sd131072) begin
                clamp_increment = 18'h20000;
            end else begin
                clamp_increment = value[17:0];
            end
        end
    endfunction

    reg signed [17:0] increment_even_i;
    reg signed [17:0] increment_even_q;
    reg signed [17:0] increment_odd_i;
    reg signed [17:0] increment_odd_q;

    always @(posedge update_clk) begin
        if (flight[2]) begin
            increment_even_i <= clamped_even;
            increment_odd_i <= clamped_odd;
            update_address_even <= index_held[8:1] + {7'd0, index_held[0]};
            update_address_odd <= index_held[8:1];
            update_write_even <= ~&index_held;
            pair_weight_even <= weight_even_held;
            pair_weight_odd <= weight_odd_held;
        end
        if (flight[3]) begin
            increment_even_q <= clamped_even;
            increment_odd_q <= clamped_odd;
        end
    end

    // NEW ENTRIES

    function [15:0] updated_part;
        input signed [15:0] value;
        input signed [17:0] increment;
        input signed [15:0] target;
        input               leak_enable;
        reg   signed [19:0] sum;
        begin
            sum = {{4{value[15]}}, value} + {{2{increment[17]}}, increment};
            if (leak_enable && value < target) begin
                sum = sum + 20'sd1;
            end
            if (leak_enable && value > target) begin
                sum = sum - 20'sd1;
            end
            if (sum > 20'sd32767) begin
                updated_part = 16'h7fff;
            end else if (sum < -20'sd32768) begin
                updated_part = 16'h8000;
            end else begin
                updated_part = sum[15:0];
            end
        end
    endfunction

    wire leak = period_count == LEAK_PERIOD;

    assign update_data_even[15:0] = updated_part(pair_even[15:0], increment_even_i, 16'sd16384, leak);
    assign update_data_even[31:16] = updated_part(pair_even[31:16], increment_even_q, 16'sd0, leak);
    assign update_data_odd[15:0] = updated_part(pair_odd[15:0], increment_odd_i, 16'sd16384, leak);
    assign update_data_odd[31:16] = updated_part(pair_odd[31:16], increment_odd_q, 16'sd0, leak);

endmodule
