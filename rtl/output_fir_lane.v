// One lane of up to four output FIR taps with their update and backpropagation.
module output_fir_lane #(
    parameter OUT_TAPS = 16,
    parameter LANE     = 0,
    parameter TAPS     = 4,
    parameter SUM_BITS = 33,
    parameter CHAIN_LOW = 0             // lowest bit of chain_out that is read
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                scan_mode,
    input  wire                freeze_sample,
    input  wire [3:0]          step_output,
    input  wire [15:0]         v_i,
    input  wire [15:0]         v_q,
    input  wire [13:0]         error_i,
    input  wire [13:0]         error_q,
    input  wire                error_valid,
    input  wire [15:0]         anchor_in_i,
    input  wire [15:0]         anchor_in_q,
    output reg  [15:0]         anchor_i,
    output reg  [15:0]         anchor_q,
    input  wire [34:0]         chain_in_i,
    input  wire [34:0]         chain_in_q,
    output wire [34:CHAIN_LOW] chain_out_i,
    output wire [34:CHAIN_LOW] chain_out_q,
    input  wire [SUM_BITS-1:0] sum_in_i,
    input  wire [SUM_BITS-1:0] sum_in_q,
    input  wire                apply_in,
    output reg  [SUM_BITS-1:0] sum_i,
    output reg  [SUM_BITS-1:0] sum_q,
    output reg                 apply,
    input  wire [1:0]          read_index,
    output reg  [27:0]         read_data
);

    function integer floor_log2;
        input integer value;
        integer rest;
        begin
            rest = value;
            floor_log2 = 0;
            while (rest > 1) begin
                floor_log2 = floor_log2 + 1;
                rest = rest >> 1;
            end
        end
    endfunction

    // LOCAL COPIES
    reg        [3:0]  phase_ring;     // one-hot, bit j in phase j
    reg               frozen;
    reg signed [15:0] broadcast_i;
    reg signed [15:0] broadcast_q;
    reg        [13:0] lane_error_i;
    reg        [13:0] lane_error_q;
    reg               lane_error_valid;
    reg        [3:0]  step;

    always @(posedge clk) begin
        if (!reset_n) begin
            phase_ring <= 4'b0001;
            frozen <= 1'b0;
            lane_error_valid <= 1'b0;
        end else begin
            phase_ring <= {phase_ring[2:0], phase_ring[3]};
            if (phase_ring[3]) begin
                frozen <= freeze_sample;
            end
            lane_error_valid <= error_valid;
        end
    end

    always @(posedge clk) begin
        broadcast_i <= v_i;
        broadcast_q <= v_q;
        lane_error_i <= error_i;
        lane_error_q <= error_q;
        step <= step_output;
    end

    // The anchors keep moving while frozen, so the regressor history is
    // current when adaptation resumes.
    always @(posedge clk) begin
        if (phase_ring[3]) begin
            anchor_i <= anchor_in_i;
            anchor_q <= anchor_in_q;
        end
    end

    // SHARED OPERANDS
    wire signed [16:0] broadcast_sum = broadcast_i + broadcast_q;
    wire signed [13:0] ee_i = lane_error_valid ? lane_error_i : 14'd0;
    wire signed [13:0] ee_q = lane_error_valid ? lane_error_q : 14'd0;
    wire signed [15:0] anchor_signed_i = anchor_i;
    wire signed [15:0] anchor_signed_q = anchor_q;
    wire signed [14:0] ee_difference;
    wire signed [16:0] anchor_sum;

    // UPDATE PRE-SUMS
    // Past 8 taps the lanes reach far enough east that the update's
    // products, with these sums ahead of them, miss the period on placement.
    // There the sums are formed as the residual and the anchors are copied
    // into the lane, at the cost of 32 registers a lane.
    generate
        if (OUT_TAPS > 8) begin : g_early_sums
            reg signed [14:0] lane_error_difference;
            reg signed [16:0] anchor_held_sum;

            always @(posedge clk) begin
                lane_error_difference <= $signed(error_i) - $signed(error_q);
            end

            always @(posedge clk) begin
                if (phase_ring[3]) begin
                    anchor_held_sum <= $signed(anchor_in_i) + $signed(anchor_in_q);
                end
            end

            assign ee_difference = lane_error_valid ? lane_error_difference : 15'd0;
            assign anchor_sum = anchor_held_sum;
        end else begin : g_late_sums
            assign ee_difference = ee_i - ee_q;
            assign anchor_sum = anchor_signed_i + anchor_signed_q;
        end
    endgenerate
    wire               active = !frozen;

    // COEFFICIENTS
    wire [13:0] weight_i [0:3];
    wire [13:0] weight_q [0:3];
    wire [14:0] weight_sum [0:3];
    wire [TAPS-1:0] write_tap;
    wire [13:0] new_weight_i;
    wire [13:0] new_weight_q;
    wire [14:0] new_weight_sum;

    // FORWARD TAPS
    wire [34:0] chain_link_i [1:TAPS];
    wire [34:0] chain_link_q [1:TAPS];

    assign chain_link_i[TAPS] = chain_in_i;
    assign chain_link_q[TAPS] = chain_in_q;

    genvar tap;
    generate
        for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap
            if (tap < TAPS) begin : g_present
                // One Q product reaches +2^29 when all four operands sit at
                // their negative limits, so a sum of n needs 31 + log2(n) bits.
                localparam integer WIDTH = 31 + floor_log2(OUT_TAPS - 4 * LANE - tap);
                localparam integer LOW = (tap == 0) ? CHAIN_LOW : 0;

                reg signed [13:0] w_i;
                reg signed [13:0] w_q;
                reg signed [14:0] w_sum;
                wire              weight_clk;

                clock_gate u_weight_gate (
                    .clk(clk),
                    .enable(write_tap[tap] | !reset_n),
                    .test_enable(scan_mode),
                    .gated_clk(weight_clk)
                );

                always @(posedge weight_clk) begin
                    if (!reset_n) begin
                        w_i <= 14'd0;
                        w_q <= 14'd0;
                        w_sum <= 15'd0;
                    end else begin
                        w_i <= new_weight_i;
                        w_q <= new_weight_q;
                        w_sum <= new_weight_sum;
                    end
                end

                assign weight_i[tap] = w_i;
                assign weight_q[tap] = w_q;
                assign weight_sum[tap] = w_sum;

                // Three real products in place of four, with k1 = (vI + vQ)(wI + wQ),
                // k2 = vI wI and k3 = vQ wQ. I is k2 - k3 and Q is k1 - k2 - k3.
                // They are kept modulo 2^WIDTH, which is all the sum needs.
                localparam integer K1_BITS = (WIDTH < 32) ? WIDTH : 32;

                wire signed [K1_BITS-1:0] full_k1 = broadcast_sum * w_sum;
                wire signed [29:0]        full_k2 = broadcast_i * w_i;
                wire signed [29:0]        full_k3 = broadcast_q * w_q;
                reg         [K1_BITS-1:0] k1;
                reg         [29:0]        k2;
                reg         [29:0]        k3;
                reg         [WIDTH-1:LOW] partial_i;
                reg         [WIDTH-1:LOW] partial_q;
                wire        [WIDTH-1:0]   term_k1 = {{(WIDTH - K1_BITS){k1[K1_BITS-1]}}, k1};
                wire        [WIDTH-1:0]   term_k2 = {{(WIDTH - 30){k2[29]}}, k2};
                wire        [WIDTH-1:0]   term_k3 = {{(WIDTH - 30){k3[29]}}, k3};

                // Only bits from LOW up are stored. The bits below still carry
                // into them.
                /* verilator lint_off UNUSEDSIGNAL */
                wire        [WIDTH-1:0]   next_partial_i = chain_link_i[tap + 1][WIDTH-1:0] + term_k2 - term_k3;
                wire        [WIDTH-1:0]   next_partial_q = chain_link_q[tap + 1][WIDTH-1:0] + term_k1 - term_k2 - term_k3;
                /* verilator lint_on UNUSEDSIGNAL */

                always @(posedge clk) begin
                    k1 <= full_k1;
                    k2 <= full_k2;
                    k3 <= full_k3;
                    partial_i <= next_partial_i[WIDTH-1:LOW];
                    partial_q <= next_partial_q[WIDTH-1:LOW];
                end

                if (tap == 0) begin : g_out
                    assign chain_out_i = {{(35 - WIDTH){partial_i[WIDTH-1]}}, partial_i};
                    assign chain_out_q = {{(35 - WIDTH){partial_q[WIDTH-1]}}, partial_q};
                end else begin : g_link
                    assign chain_link_i[tap] = {{(35 - WIDTH){partial_i[WIDTH-1]}}, partial_i};
                    assign chain_link_q[tap] = {{(35 - WIDTH){partial_q[WIDTH-1]}}, partial_q};
                end
            end else begin : g_absent
                assign weight_i[tap] = 14'd0;
                assign weight_q[tap] = 14'd0;
                assign weight_sum[tap] = 15'd0;
            end
        end
    endgenerate

    // UPDATE PRODUCT
    // ee conj(a) from k1 = (eI - eQ)(aI + aQ), k2 = eI aI and k3 = eQ aQ,
    // so I is k2 + k3 and Q is k2 - k3 - k1.
    wire       update_enable = active & lane_error_valid;
    wire       update_clk_1;
    reg        update_valid_1;
    reg        update_valid_2;

    clock_gate u_update_gate_1 (
        .clk(clk),
        .enable(update_enable),
        .test_enable(scan_mode),
        .gated_clk(update_clk_1)
    );

    wire signed [30:0] update_full_k1 = ee_difference * anchor_sum;
    wire signed [29:0] update_full_k2 = ee_i * anchor_signed_i;
    wire signed [29:0] update_full_k3 = ee_q * anchor_signed_q;
    reg         [30:0] update_k1;
    reg         [29:0] update_k2;
    reg         [29:0] update_k3;

    always @(posedge update_clk_1) begin
        update_k1 <= update_full_k1;
        update_k2 <= update_full_k2;
        update_k3 <= update_full_k3;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            update_valid_1 <= 1'b0;
            update_valid_2 <= 1'b0;
        end else begin
            update_valid_1 <= update_enable;
            update_valid_2 <= update_valid_1;
        end
    end

    // UPDATE SHIFT
    // Bits below 11 only carry into the part that is kept.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [30:0] gradient_i = {update_k2[29], update_k2} + {update_k3[29], update_k3};
    wire signed [30:0] gradient_q = {update_k2[29], update_k2} - {update_k3[29], update_k3} - update_k1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [19:0] coarse_i = gradient_i[30:11];
    wire signed [19:0] coarse_q = gradient_q[30:11];
    reg  signed [19:0] increment_i;   // gradient >>> (11 + SW), rounded in the next stage
    reg  signed [19:0] increment_q;
    wire               update_clk_2;

    clock_gate u_update_gate_2 (
        .clk(clk),
        .enable(update_valid_1),
        .test_enable(scan_mode),
        .gated_clk(update_clk_2)
    );

    always @(posedge update_clk_2) begin
        increment_i <= coarse_i >>> step;
        increment_q <= coarse_q >>> step;
    end

    // UPDATE ADD AND SATURATE
    // The tap of lane cycle c is written in cycle c + 2, whose phase is two
    // ahead, so that stage selects with the ring turned by two.
    wire [3:0] update_select = {phase_ring[1], phase_ring[0], phase_ring[3], phase_ring[2]};
    reg [13:0] old_weight_i;
    reg [13:0] old_weight_q;

    integer update_tap;
    always @(*) begin
        old_weight_i = 14'd0;
        old_weight_q = 14'd0;
        for (update_tap = 0; update_tap < 4; update_tap = update_tap + 1) begin
            if (update_select[update_tap]) begin
                old_weight_i = old_weight_i | weight_i[update_tap];
                old_weight_q = old_weight_q | weight_q[update_tap];
            end
        end
    end

    wire signed [19:0] updated_i = $signed({{6{old_weight_i[13]}}, old_weight_i}) + (increment_i >>> 1) + $signed({19'd0, increment_i[0]});
    wire signed [19:0] updated_q = $signed({{6{old_weight_q[13]}}, old_weight_q}) + (increment_q >>> 1) + $signed({19'd0, increment_q[0]});

    assign new_weight_i = (updated_i > 20'sd8191) ? 14'h1fff : (updated_i < -20'sd8192) ? 14'h2000 : updated_i[13:0];
    assign new_weight_q = (updated_q > 20'sd8191) ? 14'h1fff : (updated_q < -20'sd8192) ? 14'h2000 : updated_q[13:0];
    assign new_weight_sum = {new_weight_i[13], new_weight_i} + {new_weight_q[13], new_weight_q};
    assign write_tap = update_select[TAPS-1:0] & {TAPS{update_valid_2}};

    // BACKPROPAGATION PRODUCT
    // conj(w) ee from k1 = (wI + wQ)(eI - eQ), k2 = wI eI and k3 = wQ eQ,
    // combined as in the update.
    reg [13:0] back_weight_i;
    reg [13:0] back_weight_q;
    reg [14:0] back_weight_sum;

    integer back_tap;
    always @(*) begin
        back_weight_i = 14'd0;
        back_weight_q = 14'd0;
        back_weight_sum = 15'd0;
        for (back_tap = 0; back_tap < 4; back_tap = back_tap + 1) begin
            if (phase_ring[back_tap]) begin
                back_weight_i = back_weight_i | weight_i[back_tap];
                back_weight_q = back_weight_q | weight_q[back_tap];
                back_weight_sum = back_weight_sum | weight_sum[back_tap];
            end
        end
    end

    wire               back_clk_1;
    reg                back_valid_1;
    wire signed [29:0] back_full_k1 = $signed(back_weight_sum) * ee_difference;
    wire signed [27:0] back_full_k2 = $signed(back_weight_i) * ee_i;
    wire signed [27:0] back_full_k3 = $signed(back_weight_q) * ee_q;
    reg         [29:0] back_k1;
    reg         [27:0] back_k2;
    reg         [27:0] back_k3;

    clock_gate u_back_gate_1 (
        .clk(clk),
        .enable(active),
        .test_enable(scan_mode),
        .gated_clk(back_clk_1)
    );

    always @(posedge back_clk_1) begin
        back_k1 <= back_full_k1;
        back_k2 <= back_full_k2;
        back_k3 <= back_full_k3;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            back_valid_1 <= 1'b0;
        end else begin
            back_valid_1 <= active;
        end
    end

    // BACKPROPAGATION SUM
    // The product of a period's phase 0 reaches this stage in phase 1 and
    // starts from the partial sum that the lane to the east has just
    // finished.
    wire                back_clk_2;
    wire [SUM_BITS-1:0] base_i = phase_ring[1] ? sum_in_i : sum_i;
    wire [SUM_BITS-1:0] base_q = phase_ring[1] ? sum_in_q : sum_q;
    wire [SUM_BITS-1:0] term_k1 = {{(SUM_BITS - 30){back_k1[29]}}, back_k1};
    wire [SUM_BITS-1:0] term_k2 = {{(SUM_BITS - 28){back_k2[27]}}, back_k2};
    wire [SUM_BITS-1:0] term_k3 = {{(SUM_BITS - 28){back_k3[27]}}, back_k3};

    clock_gate u_back_gate_2 (
        .clk(clk),
        .enable(back_valid_1),
        .test_enable(scan_mode),
        .gated_clk(back_clk_2)
    );

    always @(posedge back_clk_2) begin
        sum_i <= base_i + term_k2 + term_k3;
        sum_q <= base_q + term_k2 - term_k3 - term_k1;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            apply <= 1'b0;
        end else if (phase_ring[1]) begin
            apply <= apply_in & back_valid_1;
        end
    end

    // READBACK
    always @(posedge clk) begin
        read_data <= {weight_q[read_index], weight_i[read_index]};
    end

endmodule
