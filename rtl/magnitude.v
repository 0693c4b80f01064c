// Exact envelope magnitude of u by a pipelined restoring square root, saturated to 14 bits.
module magnitude (
    input  wire        clk,
    input  wire [14:0] u_i,
    input  wire [14:0] u_q,
    output reg  [13:0] mag
);

    // Iterations after which the root pipeline is registered. The last
    // stage finishes the remaining iterations ahead of the output register.
    localparam [15:0] STAGE_ENDS = {4'd12, 4'd10, 4'd7, 4'd4};

    // POWER
    wire signed [14:0] part_i = u_i;
    wire signed [14:0] part_q = u_q;
    wire        [29:0] power = part_i * part_i + part_q * part_q;

    reg         overflow_power;
    reg  [27:0] radicand;

    always @(posedge clk) begin
        overflow_power <= power[29] | power[28];
        radicand <= power[27:0];
    end

    // SQUARE ROOT
    // Iteration n consumes radicand bits 27-2n and 26-2n. Its partial root
    // has n + 1 bits and its remainder n + 2 bits. The radicand, remainder,
    // root and overflow flag are registered after the last iteration of each
    // stage.
    wire [15:0] remainder [0:14];
    wire [13:0] root [0:14];
    wire [27:0] pending [0:14];
    wire        overflow [0:14];

    assign remainder[0] = 16'd0;
    assign root[0] = 14'd0;
    assign pending[0] = radicand;
    assign overflow[0] = overflow_power;

    genvar n;
    generate
        for (n = 0; n < 14; n = n + 1) begin : g_iteration
            wire [n + 2:0] partial = {remainder[n][n:0], pending[n][27 - 2 * n:26 - 2 * n]};
            wire [n + 2:0] trial = {root[n][n:0], 2'b01};
            wire           fits = partial >= trial;
            wire [15:0]    remainder_next;
            wire [13:0]    root_next;

            if (n < 13) begin : g_remainder
                wire [n + 1:0] difference = partial[n + 1:0] - trial[n + 1:0];

                assign remainder_next = {{(14 - n){1'b0}}, fits ? difference[n + 1:0] : partial[n + 1:0]};
            end else begin : g_last
                assign remainder_next = 16'd0;
            end
            assign root_next = {root[n][12:0], fits};

            if (n + 1 == STAGE_ENDS[3:0] || n + 1 == STAGE_ENDS[7:4] || n + 1 == STAGE_ENDS[11:8] || n + 1 == STAGE_ENDS[15:12]) begin : g_register
                reg [15:0] remainder_hold;
                reg [13:0] root_hold;
                reg [27:0] pending_hold;
                reg        overflow_hold;

                always @(posedge clk) begin
                    remainder_hold <= remainder_next;
                    root_hold <= root_next;
                    pending_hold <= pending[n];
                    overflow_hold <= overflow[n];
                end

                assign remainder[n + 1] = remainder_hold;
                assign root[n + 1] = root_hold;
                assign pending[n + 1] = pending_hold;
                assign overflow[n + 1] = overflow_hold;
            end else begin : g_through
                assign remainder[n + 1] = remainder_next;
                assign root[n + 1] = root_next;
                assign pending[n + 1] = pending[n];
                assign overflow[n + 1] = overflow[n];
            end
        end
    endgenerate

    // SATURATE
    always @(posedge clk) begin
        mag <= overflow[14] ? 14'h3fff : root[14];
    end

endmodule
