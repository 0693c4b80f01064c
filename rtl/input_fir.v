// Four-tap complex FIR on the bulk-delayed transmit samples.
module input_fir (
    input  wire        clk,
    input  wire [11:0] xd_i,
    input  wire [11:0] xd_q,
    input  wire [55:0] h_i_bus,
    input  wire [55:0] h_q_bus,
    output reg  [11:0] xd_line_i,
    output reg  [11:0] xd_line_q,
    output reg  [14:0] u_i,
    output reg  [14:0] u_q
);

    // SAMPLE HISTORY
    reg [11:0] xd_older_i [2:3];
    reg [11:0] xd_older_q [2:3];

    always @(posedge clk) begin
        xd_line_i <= xd_i;
        xd_line_q <= xd_q;
        xd_older_i[2] <= xd_line_i;
        xd_older_q[2] <= xd_line_q;
        xd_older_i[3] <= xd_older_i[2];
        xd_older_q[3] <= xd_older_q[2];
    end

    // TAP PRODUCTS
    wire signed [11:0] tap_x_i [0:3];
    wire signed [11:0] tap_x_q [0:3];
    reg  signed [26:0] product_i [0:3];
    reg  signed [26:0] product_q [0:3];
    wire signed [28:0] term_i [0:3];
    wire signed [28:0] term_q [0:3];

    assign tap_x_i[0] = xd_i;
    assign tap_x_q[0] = xd_q;
    assign tap_x_i[1] = xd_line_i;
    assign tap_x_q[1] = xd_line_q;
    assign tap_x_i[2] = xd_older_i[2];
    assign tap_x_q[2] = xd_older_q[2];
    assign tap_x_i[3] = xd_older_i[3];
    assign tap_x_q[3] = xd_older_q[3];

    genvar tap;
    generate
        for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap
            wire signed [13:0] h_i = h_i_bus[14 * tap + 13:14 * tap];
            wire signed [13:0] h_q = h_q_bus[14 * tap + 13:14 * tap];

            always @(posedge clk) begin
                product_i[tap] <= h_i * tap_x_i[tap] - h_q * tap_x_q[tap];
                product_q[tap] <= h_i * tap_x_q[tap] + h_q * tap_x_i[tap];
            end

            assign term_i[tap] = {{2{product_i[tap][26]}}, product_i[tap]};
            assign term_q[tap] = {{2{product_q[tap][26]}}, product_q[tap]};
        end
    endgenerate

    // SUM, ROUND AND SATURATE
    // verilator lint_off UNUSEDSIGNAL
    wire signed [28:0] sum_i = term_i[0] + term_i[1] + term_i[2] + term_i[3] + 29'sd256;
    wire signed [28:0] sum_q = term_q[0] + term_q[1] + term_q[2] + term_q[3] + 29'sd256;
    // verilator lint_on UNUSEDSIGNAL
    wire signed [19:0] rounded_i = sum_i[28:9];
    wire signed [19:0] rounded_q = sum_q[28:9];

    always @(posedge clk) begin
        if (rounded_i > 20'sd16383) begin
            u_i <= 15'h3fff;
        end else if (rounded_i < -20'sd16384) begin
            u_i <= 15'h4000;
        end else begin
            u_i <= rounded_i[14:0];
        end
        if (rounded_q > 20'sd16383) begin
            u_q <= 15'h3fff;
        end else if (rounded_q < -20'sd16384) begin
            u_q <= 15'h4000;
        end else begin
            u_q <= rounded_q[14:0];
        end
    end

endmodule
