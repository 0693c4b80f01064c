// Input FIR coefficients and their update from each applied anchor.
module input_fir_update #(
    parameter OUT_TAPS = 16
) (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               scan_mode,
    input  wire [7:0]         period_count,
    input  wire [3:0]         step_input,

    input  wire signed [15:0] delta_i,
    input  wire signed [15:0] delta_q,
    input  wire               delta_apply,
    input  wire [31:0]        pair_even,
    input  wire [31:0]        pair_odd,
    input  wire [5:0]         pair_weight_even,
    input  wire [5:0]         pair_weight_odd,
    input  wire [23:0]        xd_history,

    output wire [55:0]        h_i_bus,
    output wire [55:0]        h_q_bus,
    input  wire [1:0]         h_read_index,
    output reg  [27:0]        h_read_data
);

    localparam LANES = (OUT_TAPS + 3) / 4;

    // Leak anchors have (period_count - L) mod 256 == 0 at tp. The h0 update
    // in cycle tp + 13 always lies three periods later, because tp has phase 2.
    localparam [7:0] LEAK_PERIOD = LANES + 3;

    // IN-FLIGHT ANCHORS

    reg [13:1] flight;

    always @(posedge clk) begin
        if (!reset_n) begin
            flight <= 13'd0;
        end else begin
            flight <= {flight[12:1], delta_apply};
        end
    end

    // The coefficients are reset through the gated clock, so the gate is
    // held open during reset.
    wire update_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(delta_apply | (|flight) | ~reset_n),
        .test_enable(scan_mode),
        .gated_clk(update_clk)
    );

    // ERROR AND STEP HOLD
    // Anchors follow each other every four cycles, so each value is handed
    // on at that pitch until its last use.

    reg signed [15:0] delta_i_1;
    reg signed [15:0] delta_q_1;
    reg signed [15:0] delta_i_5;
    reg signed [15:0] delta_q_5;
    reg        [3:0]  step_1;
    reg        [3:0]  step_5;
    reg        [3:0]  step_9;

    always @(posedge update_clk) begin
        if (delta_apply) begin
            delta_i_1 <= delta_i;
            delta_q_1 <= delta_q;
            step_1 <= step_input;
        end
        if (flight[4]) begin
            delta_i_5 <= delta_i_1;
            delta_q_5 <= delta_q_1;
            step_5 <= step_1;
        end
        if (flight[8]) begin
            step_9 <= step_5;
        end
    end

    // GAIN AT THE ANCHOR

    wire signed [15:0] even_i = pair_even[15:0];
    wire signed [15:0] even_q = pair_even[31:16];
    wire signed [15:0] odd_i = pair_odd[15:0];
    wire signed [15:0] odd_q = pair_odd[31:16];
    wire signed [6:0]  even_factor = {1'b0, pair_weight_even};
    wire signed [6:0]  odd_factor = {1'b0, pair_weight_odd};
    wire signed [15:0] anchor_gain_i;
    wire signed [15:0] anchor_gain_q;
    wire        [4:0]  unused_fraction_gain_i;
    wire        [4:0]  unused_fraction_gain_q;

    assign {anchor_gain_i, unused_fraction_gain_i} = even_i * even_factor + odd_i * odd_factor + 21'sd16;
    assign {anchor_gain_q, unused_fraction_gain_q} = even_q * even_factor + odd_q * odd_factor + 21'sd16;

    reg signed [15:0] gain_i;
    reg signed [15:0] gain_q;

    always @(posedge update_clk) begin
        gain_i <= anchor_gain_i;
        gain_q <= anchor_gain_q;
    end

    // INPUT FIR ERROR

    wire signed [18:0] product_error_i;
    wire signed [18:0] product_error_q;
    wire        [13:0] unused_fraction_error_i;
    wire        [13:0] unused_fraction_error_q;

    assign {product_error_i, unused_fraction_error_i} = gain_i * delta_i_5 + gain_q * delta_q_5 + 33'sd8192;
    assign {product_error_q, unused_fraction_error_q} = gain_i * delta_q_5 - gain_q * delta_i_5 + 33'sd8192;

    reg signed [18:0] scaled_error_i;
    reg signed [18:0] scaled_error_q;

    always @(posedge update_clk) begin
        scaled_error_i <= product_error_i;
        scaled_error_q <= product_error_q;
    end

    reg signed [15:0] error_held_i;
    reg signed [15:0] error_held_q;

    always @(posedge update_clk) begin
        if (flight[7]) begin
            if (scaled_error_i > 19'sd32767) begin
                error_held_i <= 16'sh7fff;
            end else if (scaled_error_i < -19'sd32768) begin
                error_held_i <= 16'sh8000;
            end else begin
                error_held_i <= scaled_error_i[15:0];
            end
            if (scaled_error_q > 19'sd32767) begin
                error_held_q <= 16'sh7fff;
            end else if (scaled_error_q < -19'sd32768) begin
                error_held_q <= 16'sh8000;
            end else begin
                error_held_q <= scaled_error_q[15:0];
            end
        end
    end

    // ERROR TIMES CONJUGATE SAMPLE

    wire signed [11:0] sample_i = xd_history[11:0];
    wire signed [11:0] sample_q = xd_history[23:12];

    reg signed [27:0] product_ii;
    reg signed [27:0] product_qq;
    reg signed [27:0] product_qi;
    reg signed [27:0] product_iq;

    always @(posedge update_clk) begin
        product_ii <= error_held_i * sample_i;
        product_qq <= error_held_q * sample_q;
        product_qi <= error_held_q * sample_i;
        product_iq <= error_held_i * sample_q;
    end

    // ROUND BY 8 + SH
    // The low 7 bits are dropped first. Shifting by SH more and rounding off
    // the last bit gives the same result as adding half of 2^(8 + SH).

    wire signed [21:0] coarse_i;
    wire signed [21:0] coarse_q;
    wire        [6:0]  unused_fraction_sample_i;
    wire        [6:0]  unused_fraction_sample_q;

    assign {coarse_i, unused_fraction_sample_i} = {product_ii[27], product_ii} + {product_qq[27], product_qq};
    assign {coarse_q, unused_fraction_sample_q} = {product_qi[27], product_qi} - {product_iq[27], product_iq};

    wire signed [21:0] half_i = coarse_i >>> step_9;
    wire signed [21:0] half_q = coarse_q >>> step_9;

    reg signed [20:0] increment_i;
    reg signed [20:0] increment_q;

    always @(posedge update_clk) begin
        increment_i <= half_i[21:1] + {20'd0, half_i[0]};
        increment_q <= half_q[21:1] + {20'd0, half_q[0]};
    end

    // COEFFICIENTS

    reg signed [13:0] h_i [0:3];
    reg signed [13:0] h_q [0:3];

    wire [3:0] tap_update = {flight[13], flight[12], flight[11], flight[10]};

    reg signed [13:0] current_i;
    reg signed [13:0] current_q;

    always @(*) begin
        case (tap_update)
            4'b1000: begin
                current_i = h_i[0];
                current_q = h_q[0];
            end
            4'b0100: begin
                current_i = h_i[1];
                current_q = h_q[1];
            end
            4'b0010: begin
                current_i = h_i[2];
                current_q = h_q[2];
            end
            default: begin
                current_i = h_i[3];
                current_q = h_q[3];
            end
        endcase
    end

    wire leak = flight[13] & (period_count == LEAK_PERIOD);
    wire signed [21:0] leak_i = (leak && current_i < 14'sd4096) ? 22'sd1 : ((leak && current_i > 14'sd4096) ? -22'sd1 : 22'sd0);
    wire signed [21:0] leak_q = (leak && current_q < 14'sd0) ? 22'sd1 : ((leak && current_q > 14'sd0) ? -22'sd1 : 22'sd0);

    wire signed [21:0] sum_i = {{8{current_i[13]}}, current_i} + {increment_i[20], increment_i} + leak_i;
    wire signed [21:0] sum_q = {{8{current_q[13]}}, current_q} + {increment_q[20], increment_q} + leak_q;

    wire signed [13:0] next_i = (sum_i > 22'sd8191) ? 14'sh1fff : ((sum_i < -22'sd8192) ? 14'sh2000 : sum_i[13:0]);
    wire signed [13:0] next_q = (sum_q > 22'sd8191) ? 14'sh1fff : ((sum_q < -22'sd8192) ? 14'sh2000 : sum_q[13:0]);

    // Each tap has a gate of its own, open in its update cycle only, so the
    // coefficients hold three cycles in four while anchors are in flight. As
    // with the shared gate, reset passes through it.
    genvar tap;
    generate
        for (tap = 0; tap < 4; tap = tap + 1) begin : g_coefficient
            localparam signed [13:0] RESET_I = (tap == 0) ? 14'sd4096 : 14'sd0;

            wire tap_clk;

            clock_gate u_tap_gate (
                .clk(clk),
                .enable(tap_update[3 - tap] | ~reset_n),
                .test_enable(scan_mode),
                .gated_clk(tap_clk)
            );

            always @(posedge tap_clk) begin
                if (!reset_n) begin
                    h_i[tap] <= RESET_I;
                    h_q[tap] <= 14'sd0;
                end else begin
                    h_i[tap] <= next_i;
                    h_q[tap] <= next_q;
                end
            end
        end
    endgenerate

    assign h_i_bus = {h_i[3], h_i[2], h_i[1], h_i[0]};
    assign h_q_bus = {h_q[3], h_q[2], h_q[1], h_q[0]};

    // READBACK

    always @(posedge clk) begin
        h_read_data <= {h_q[h_read_index], h_i[h_read_index]};
    end

endmodule
