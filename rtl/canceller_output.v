// Receive port, subtraction of the estimate and the cancelled output.
module canceller_output (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        init_done,
    input  wire        rx_valid,
    input  wire [11:0] rx_i,
    input  wire [11:0] rx_q,
    input  wire [34:12] estimate_i,
    input  wire [34:12] estimate_q,
    output reg         out_valid,
    output reg  [13:0] out_i,
    output reg  [13:0] out_q,
    output reg         error_valid,
    output wire        clipped           // the sample now at out_i, out_q clipped
);

    // RECEIVE PORT
    reg [11:0] receive_i;
    reg [11:0] receive_q;
    reg        receive_valid;

    // The port registers are reset so that a sample presented during reset
    // never reaches out_i and out_q.
    always @(posedge clk) begin
        if (!reset_n) begin
            receive_i <= 12'd0;
            receive_q <= 12'd0;
            receive_valid <= 1'b0;
        end else begin
            receive_i <= rx_i;
            receive_q <= rx_q;
            receive_valid <= rx_valid;
        end
    end

    // SUBTRACTION
    // 4 r - round(S, 13) is 4 r + ~(S >>> 13) + !S[12], one adder with a
    // carry in. Bits 11:0 of the estimate cannot change the rounded value,
    // so the output FIR does not pass them on.
    wire [22:0] scaled_i = {{9{receive_i[11]}}, receive_i, 2'b00};
    wire [22:0] scaled_q = {{9{receive_q[11]}}, receive_q, 2'b00};
    wire [22:0] difference_i = scaled_i + ~{estimate_i[34], estimate_i[34:13]} + {22'd0, !estimate_i[12]};
    wire [22:0] difference_q = scaled_q + ~{estimate_q[34], estimate_q[34:13]} + {22'd0, !estimate_q[12]};
    wire        fits_i = (difference_i[22:13] == {10{difference_i[22]}});
    wire        fits_q = (difference_q[22:13] == {10{difference_q[22]}});
    wire [13:0] cancelled_i = fits_i ? difference_i[13:0] : {difference_i[22], {13{!difference_i[22]}}};
    wire [13:0] cancelled_q = fits_q ? difference_q[13:0] : {difference_q[22], {13{!difference_q[22]}}};

    // The estimate counts only from the end of memory initialization. The
    // choice is made after the adder, because init_done comes from the far
    // end of the block.
    wire [13:0] result_i = init_done ? cancelled_i : {receive_i, 2'b00};
    wire [13:0] result_q = init_done ? cancelled_q : {receive_q, 2'b00};

    // OUTPUT REGISTERS
    reg clipped_i;
    reg clipped_q;

    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_i <= 14'd0;
            out_q <= 14'd0;
            error_valid <= 1'b0;
            clipped_i <= 1'b0;
            clipped_q <= 1'b0;
        end else begin
            out_valid <= receive_valid;
            out_i <= result_i;
            out_q <= result_q;
            error_valid <= receive_valid & init_done;
            clipped_i <= ~fits_i;
            clipped_q <= ~fits_q;
        end
    end

    // I and Q are flagged apart, and the valid and initialization terms come
    // from error_valid, so that each flop behind a subtraction waits on
    // nothing from afar. Samples before the end of memory initialization are
    // not cancelled and never count as clipped.
    assign clipped = (clipped_i | clipped_q) & error_valid;

endmodule
