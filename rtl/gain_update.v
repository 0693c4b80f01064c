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
        .enable(delta_apply | flight[1] | flight[2]),
        .test_enable(scan_mode),
        .gated_clk(update_clk)
    );

    // ERROR TIMES CONJUGATE REGRESSOR

    wire signed [14:0] u_i = u_history[14:0];
    wire signed [14:0] u_q = u_history[29:15];

    wire [8:0] index = magnitude_history[13:5];
    wire [4:0] fraction = (&index) ? 5'd0 : magnitude_history[4:0];
    wire [5:0] weight_low = 6'd32 - {1'b0, fraction};
    wire [5:0] weight_high = {1'b0, fraction};

    reg signed [30:0] product_ii;
    reg signed [30:0] product_qq;
    reg signed [30:0] product_qi;
    reg signed [30:0] product_iq;
    reg        [8:0]  index_1;
    reg        [5:0]  weight_even_1;
    reg        [5:0]  weight_odd_1;
    reg        [3:0]  step_1;

    always @(posedge update_clk) begin
        product_ii <= delta_i * u_i;
        product_qq <= delta_q * u_q;
        product_qi <= delta_q * u_i;
        product_iq <= delta_i * u_q;
        index_1 <= index;
        weight_even_1 <= index[0] ? weight_high : weight_low;
        weight_odd_1 <= index[0] ? weight_low : weight_high;
        step_1 <= step_table;
    end

    wire signed [31:0] product_i = {product_ii[30], product_ii} + {product_qq[30], product_qq};
    wire signed [31:0] product_q = {product_qi[30], product_qi} - {product_iq[30], product_iq};

    // SPLIT ONTO THE PAIR

    wire signed [6:0]  even_factor = {1'b0, weight_even_1};
    wire signed [6:0]  odd_factor = {1'b0, weight_odd_1};
    wire signed [16:0] coarse_even_i;
    wire signed [16:0] coarse_even_q;
    wire signed [16:0] coarse_odd_i;
    wire signed [16:0] coarse_odd_q;
    wire        [19:0] unused_fraction_even_i;
    wire        [19:0] unused_fraction_even_q;
    wire        [19:0] unused_fraction_odd_i;
    wire        [19:0] unused_fraction_odd_q;

    assign {coarse_even_i, unused_fraction_even_i} = product_i * even_factor;
    assign {coarse_even_q, unused_fraction_even_q} = product_q * even_factor;
    assign {coarse_odd_i, unused_fraction_odd_i} = product_i * odd_factor;
    assign {coarse_odd_q, unused_fraction_odd_q} = product_q * odd_factor;

    reg signed [16:0] scaled_even_i;
    reg signed [16:0] scaled_even_q;
    reg signed [16:0] scaled_odd_i;
    reg signed [16:0] scaled_odd_q;
    reg        [8:0]  index_2;
    reg        [5:0]  weight_even_2;
    reg        [5:0]  weight_odd_2;
    reg        [3:0]  step_2;

    always @(posedge update_clk) begin
        scaled_even_i <= coarse_even_i;
        scaled_even_q <= coarse_even_q;
        scaled_odd_i <= coarse_odd_i;
        scaled_odd_q <= coarse_odd_q;
        index_2 <= index_1;
        weight_even_2 <= weight_even_1;
        weight_odd_2 <= weight_odd_1;
        step_2 <= step_1;
    end

    // ROUND BY 21 + SG
    // The low 20 bits were dropped above. Shifting by SG more and rounding
    // off the last bit gives the same result as adding half of 2^(21 + SG).

    wire signed [16:0] half_even_i = scaled_even_i >>> step_2;
    wire signed [16:0] half_even_q = scaled_even_q >>> step_2;
    wire signed [16:0] half_odd_i = scaled_odd_i >>> step_2;
    wire signed [16:0] half_odd_q = scaled_odd_q >>> step_2;

    reg signed [15:0] increment_even_i;
    reg signed [15:0] increment_even_q;
    reg signed [15:0] increment_odd_i;
    reg signed [15:0] increment_odd_q;

    always @(posedge update_clk) begin
        if (flight[2]) begin
            increment_even_i <= half_even_i[16:1] + {15'd0, half_even_i[0]};
            increment_even_q <= half_even_q[16:1] + {15'd0, half_even_q[0]};
            increment_odd_i <= half_odd_i[16:1] + {15'd0, half_odd_i[0]};
            increment_odd_q <= half_odd_q[16:1] + {15'd0, half_odd_q[0]};
            update_address_even <= index_2[8:1] + {7'd0, index_2[0]};
            update_address_odd <= index_2[8:1];
            update_write_even <= ~&index_2;
            pair_weight_even <= weight_even_2;
            pair_weight_odd <= weight_odd_2;
        end
    end

    // NEW ENTRIES

    function [15:0] updated_part;
        input signed [15:0] value;
        input signed [15:0] increment;
        input signed [15:0] target;
        input               leak_enable;
        reg   signed [17:0] sum;
        begin
            sum = {value[15], value[15], value} + {increment[15], increment[15], increment};
            if (leak_enable && value < target) begin
                sum = sum + 18'sd1;
            end
            if (leak_enable && value > target) begin
                sum = sum - 18'sd1;
            end
            if (sum > 18'sd32767) begin
                updated_part = 16'h7fff;
            end else if (sum < -18'sd32768) begin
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
