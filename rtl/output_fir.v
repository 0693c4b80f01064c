// Output FIR lanes, their chains and the backpropagated error at the west end.
module output_fir #(
    parameter OUT_TAPS = 16
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_mode,
    input  wire        init_done,
    input  wire [1:0]  phase,
    input  wire        freeze_sample,
    input  wire [3:0]  step_output,
    input  wire [15:0] v_i,
    input  wire [15:0] v_q,
    input  wire [15:0] anchor_i,
    input  wire [15:0] anchor_q,
    input  wire [13:0] error_i,
    input  wire [13:0] error_q,
    input  wire        error_valid,
    output wire [34:12] estimate_i,      // the subtractor rounds at bit 13
    output wire [34:12] estimate_q,
    output reg  [15:0] delta_i,
    output reg  [15:0] delta_q,
    output reg         delta_apply,
    input  wire [4:0]  w_read_index,
    output reg  [27:0] w_read_data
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

    localparam integer LANES    = (OUT_TAPS + 3) / 4;
    localparam integer SUM_BITS = 29 + floor_log2(OUT_TAPS);

    // LANE LINKS
    wire [34:0]         chain_i [0:LANES];
    wire [34:0]         chain_q [0:LANES];
    wire [15:0]         lane_anchor_i [0:LANES];
    wire [15:0]         lane_anchor_q [0:LANES];
    wire [SUM_BITS-1:0] sum_i [0:LANES];
    wire [SUM_BITS-1:0] sum_q [0:LANES];
    wire                apply [0:LANES];
    wire [27:0]         lane_read_data [0:7];

    assign chain_i[LANES] = 35'd0;
    assign chain_q[LANES] = 35'd0;
    assign lane_anchor_i[0] = anchor_i;
    assign lane_anchor_q[0] = anchor_q;
    assign sum_i[0] = {SUM_BITS{1'b0}};
    assign sum_q[0] = {SUM_BITS{1'b0}};
    assign apply[0] = init_done;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam integer TAPS = (OUT_TAPS - 4 * lane < 4) ? OUT_TAPS - 4 * lane : 4;
            localparam integer CHAIN_LOW = (lane == 0) ? 12 : 0;  // lane 0 drives the estimate

            output_fir_lane #(
                .OUT_TAPS(OUT_TAPS),
                .LANE(lane),
                .TAPS(TAPS),
                .SUM_BITS(SUM_BITS),
                .CHAIN_LOW(CHAIN_LOW)
            ) u_lane (
                .clk(clk),
                .reset_n(reset_n),
                .scan_mode(scan_mode),
                .freeze_sample(freeze_sample),
                .step_output(step_output),
                .v_i(v_i),
                .v_q(v_q),
                .error_i(error_i),
                .error_q(error_q),
                .error_valid(error_valid),
                .anchor_in_i(lane_anchor_i[lane]),
                .anchor_in_q(lane_anchor_q[lane]),
                .anchor_i(lane_anchor_i[lane + 1]),
                .anchor_q(lane_anchor_q[lane + 1]),
                .chain_in_i(chain_i[lane + 1]),
                .chain_in_q(chain_q[lane + 1]),
                .chain_out_i(chain_i[lane][34:CHAIN_LOW]),
                .chain_out_q(chain_q[lane][34:CHAIN_LOW]),
                .sum_in_i(sum_i[lane]),
                .sum_in_q(sum_q[lane]),
                .apply_in(apply[lane]),
                .sum_i(sum_i[lane + 1]),
                .sum_q(sum_q[lane + 1]),
                .apply(apply[lane + 1]),
                .read_index(w_read_index[1:0]),
                .read_data(lane_read_data[lane])
            );
        end

        for (lane = LANES; lane < 8; lane = lane + 1) begin : g_no_lane
            assign lane_read_data[lane] = 28'd0;
        end
    endgenerate

    assign estimate_i = chain_i[0][34:12];
    assign estimate_q = chain_q[0][34:12];

    // BACKPROPAGATED ERROR
    // The west lane finishes an anchor's sum in phase 1. Bits 11:0 of the
    // sum cannot change the rounded value.
    localparam integer HIGH_BITS = SUM_BITS - 13;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [SUM_BITS-1:0]  west_i = sum_i[LANES];
    wire [SUM_BITS-1:0]  west_q = sum_q[LANES];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [HIGH_BITS-1:0] rounded_i = west_i[SUM_BITS-1:13] + {{(HIGH_BITS - 1){1'b0}}, west_i[12]};
    wire [HIGH_BITS-1:0] rounded_q = west_q[SUM_BITS-1:13] + {{(HIGH_BITS - 1){1'b0}}, west_q[12]};
    wire                 high_i = rounded_i[HIGH_BITS-1];
    wire                 high_q = rounded_q[HIGH_BITS-1];
    wire                 fits_i = (rounded_i[HIGH_BITS-1:15] == {(HIGH_BITS - 15){high_i}});
    wire                 fits_q = (rounded_q[HIGH_BITS-1:15] == {(HIGH_BITS - 15){high_q}});
    wire [15:0]          delta_next_i = fits_i ? rounded_i[15:0] : {high_i, {15{!high_i}}};
    wire [15:0]          delta_next_q = fits_q ? rounded_q[15:0] : {high_q, {15{!high_q}}};

    always @(posedge clk) begin
        if (phase == 2'd1) begin
            delta_i <= delta_next_i;
            delta_q <= delta_next_q;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            delta_apply <= 1'b0;
        end else begin
            delta_apply <= (phase == 2'd1) & apply[LANES];
        end
    end

    // COEFFICIENT READBACK
    always @(posedge clk) begin
        w_read_data <= lane_read_data[w_read_index[4:2]];
    end

endmodule
