// Reset synchronizer whose output bypasses to the port in scan mode.
module reset_synchronizer #(
    parameter STAGES = 2
) (
    input  wire              clk,
    input  wire              reset_in_n,
    input  wire              scan_mode,
    output wire [STAGES-1:0] stage_n,
    output wire              reset_n
);

    reg [STAGES-1:0] chain;

    // Assertion is synchronous too, so every register of the domain leaves
    // and enters reset on an edge of its own clock.
    always @(posedge clk) begin
        chain <= {chain[STAGES-2:0], reset_in_n};
    end

    assign stage_n = chain;
    assign reset_n = scan_mode ? reset_in_n : chain[STAGES-1];

endmodule
