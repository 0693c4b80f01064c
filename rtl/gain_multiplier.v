// Complex gain applied to the input FIR output.
module gain_multiplier (
    input  wire               clk,
    input  wire signed [14:0] u_i,
    input  wire signed [14:0] u_q,
    input  wire signed [15:0] gain_i,
    input  wire signed [15:0] gain_q,
    output reg  signed [15:0] v_i,
    output reg  signed [15:0] v_q
);

    localparam DELAY = 10;

    // U ALIGNMENT
    // u waits here while its magnitude, table read and interpolation run.

    reg [29:0] u_delay [0:DELAY-1];

    integer stage;

    always @(posedge clk) begin
        u_delay[0] <= {u_q, u_i};
        for (stage = 1; stage < DELAY; stage = stage + 1) begin
            u_delay[stage] <= u_delay[stage-1];
        end
    end

    wire signed [14:0] aligned_i = u_delay[DELAY-1][14:0];
    wire signed [14:0] aligned_q = u_delay[DELAY-1][29:15];

    // PRODUCTS

    reg signed [30:0] product_ii;
    reg signed [30:0] product_qq;
    reg signed [30:0] product_iq;
    reg signed [30:0] product_qi;

    always @(posedge clk) begin
        product_ii <= gain_i * aligned_i;
        product_qq <= gain_q * aligned_q;
        product_iq <= gain_i * aligned_q;
        product_qi <= gain_q * aligned_i;
    end

    // ROUND AND SATURATE

    wire signed [17:0] scaled_i;
    wire signed [17:0] scaled_q;
    wire        [13:0] unused_fraction_i;
    wire        [13:0] unused_fraction_q;

    assign {scaled_i, unused_fraction_i} = product_ii - product_qq + 32'sd8192;
    assign {scaled_q, unused_fraction_q} = product_iq + product_qi + 32'sd8192;

    always @(posedge clk) begin
        if (scaled_i > 18'sd32767) begin
            v_i <= 16'sh7fff;
        end else if (scaled_i < -18'sd32768) begin
            v_i <= 16'sh8000;
        end else begin
            v_i <= scaled_i[15:0];
        end
        if (scaled_q > 18'sd32767) begin
            v_q <= 16'sh7fff;
        end else if (scaled_q < -18'sd32768) begin
            v_q <= 16'sh8000;
        end else begin
            v_q <= scaled_q[15:0];
        end
    end

endmodule
