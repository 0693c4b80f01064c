// Compact derivative of the canceller, with the regressor history in 64-word SRAMs.
module echo_canceller_compact (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        tx_valid,
    input  wire [11:0] tx_i,
    input  wire [11:0] tx_q,
    input  wire        rx_valid,
    input  wire [11:0] rx_i,
    input  wire [11:0] rx_q,
    output wire        out_valid,
    output wire [13:0] out_i,
    output wire [13:0] out_q,
    input  wire        s_axi_aclk,
    input  wire        s_axi_aresetn,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    input  wire        scan_mode,
    output wire [7:0]  scan_out
);

    // Without the define the shared RTL builds 256-word history lines, so
    // the level must not elaborate.
`ifndef COMPACT
    compact_level_built_without_define_COMPACT u_define_missing ();
`endif

    echo_canceller #(
        .OUT_TAPS(8)
    ) u_core (
        .clk(clk),
        .rst_n(rst_n),
        .tx_valid(tx_valid),
        .tx_i(tx_i),
        .tx_q(tx_q),
        .rx_valid(rx_valid),
        .rx_i(rx_i),
        .rx_q(rx_q),
        .out_valid(out_valid),
        .out_i(out_i),
        .out_q(out_q),
        .s_axi_aclk(s_axi_aclk),
        .s_axi_aresetn(s_axi_aresetn),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_mode(scan_mode),
        .scan_out(scan_out)
    );

endmodule
