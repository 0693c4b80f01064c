// AXI4-Lite slave that hands one transfer at a time to the core registers.
module axi_slave (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        reset_port_n,        // s_axi_aresetn itself, before the synchronizer
    input  wire        core_reset_seen_n,
    input  wire        init_done,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,      // no register holds bits 31:20 or 15:12
    input  wire [3:0]  s_axi_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output reg  [9:0]  address,
    output reg  [11:0] write_data,
    output reg  [19:16] write_data_high,
    output reg  [2:0]  write_strobe,
    output reg         write_commit,
    output reg         read_request,
    input  wire        write_error,
    input  wire        read_error,
    input  wire [31:0] read_data
);

    reg       write_busy;
    reg       read_busy;
    reg [1:0] busy_count;               // bus edges since the handshake, less one
    reg       write_response_error;
    reg       read_response_error;
    reg       read_owed;                // a write won an edge at which a read was presented

    wire core_reset_seen = ~core_reset_seen_n;
    wire idle = ~(s_axi_awready | s_axi_arready | write_busy | read_busy | s_axi_bvalid | s_axi_rvalid);
    wire accept = idle & init_done & core_reset_seen_n;
    wire write_seen = s_axi_awvalid & s_axi_wvalid;
    wire write_pending = s_axi_awready | write_busy;
    wire read_pending = s_axi_arready | read_busy;
    wire read_first = read_owed & s_axi_arvalid;

    // ACCEPT
    // A write goes before a read presented at the same edge, and that read
    // goes before any later write.
    always @(posedge clk) begin
        if (!reset_n) begin
            s_axi_awready <= 1'b0;
            s_axi_arready <= 1'b0;
            read_owed <= 1'b0;
        end else begin
            s_axi_awready <= accept & write_seen & ~read_first;
            s_axi_arready <= accept & s_axi_arvalid & (~write_seen | read_first);
            if (accept) begin
                read_owed <= write_seen & s_axi_arvalid & ~read_first;
            end
        end
    end

    assign s_axi_wready = s_axi_awready;

    // Address and data are taken at the handshake edge, where the master
    // still holds them.
    always @(posedge clk) begin
        if (s_axi_awready) begin
            address <= s_axi_awaddr[11:2];
            write_data <= s_axi_wdata[11:0];
            write_data_high <= s_axi_wdata[19:16];
            write_strobe <= s_axi_wstrb[2:0];
        end else if (s_axi_arready) begin
            address <= s_axi_araddr[11:2];
        end
    end

    // TRANSFER SEQUENCE
    always @(posedge clk) begin
        if (!reset_n) begin
            write_busy <= 1'b0;
            read_busy <= 1'b0;
        end else if (core_reset_seen) begin
            write_busy <= 1'b0;
            read_busy <= 1'b0;
        end else begin
            if (s_axi_awready) begin
                write_busy <= 1'b1;
            end else if (busy_count == 2'd2) begin
                write_busy <= 1'b0;
            end
            if (s_axi_arready) begin
                read_busy <= 1'b1;
            end else if (busy_count == 2'd2) begin
                read_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (write_busy | read_busy) begin
            busy_count <= busy_count + 2'd1;
        end else begin
            busy_count <= 2'd0;
        end
    end

    // A write reaches the core two edges after its handshake, so an AXI reset
    // that appears before then drops it. Requests need no gating by the core
    // reset, which reaches the core registers no later than they do.
    always @(posedge clk) begin
        if (!reset_n) begin
            write_commit <= 1'b0;
            read_request <= 1'b0;
        end else begin
            write_commit <= write_busy & (busy_count == 2'd1);
            read_request <= s_axi_arready;
        end
    end

    // WRITE RESPONSE
    always @(posedge clk) begin
        if (!reset_n) begin
            s_axi_bvalid <= 1'b0;
            write_response_error <= 1'b0;
        end else if (write_pending & core_reset_seen) begin
            s_axi_bvalid <= 1'b1;
            write_response_error <= 1'b1;
        end else if (write_busy & (busy_count == 2'd2)) begin
            s_axi_bvalid <= 1'b1;
            write_response_error <= write_error;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
        // Low from the first edge that samples the AXI reset, which the
        // synchronizer passes on only two edges later.
        if (!reset_port_n) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    assign s_axi_bresp = {write_response_error, 1'b0};

    // READ RESPONSE
    always @(posedge clk) begin
        if (!reset_n) begin
            s_axi_rvalid <= 1'b0;
            read_response_error <= 1'b0;
            s_axi_rdata <= 32'd0;
        end else if (read_pending & core_reset_seen) begin
            s_axi_rvalid <= 1'b1;
            read_response_error <= 1'b1;
            s_axi_rdata <= 32'd0;
        end else if (read_busy & (busy_count == 2'd2)) begin
            s_axi_rvalid <= 1'b1;
            read_response_error <= read_error;
            s_axi_rdata <= read_data;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
        if (!reset_port_n) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    assign s_axi_rresp = {read_response_error, 1'b0};

endmodule
