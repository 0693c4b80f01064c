// Bus interface, registers, freeze state and cycle counter, wired as in echo_canceller.
module status_scope (
    input  wire        clk,
    input  wire        s_axi_aclk,
    input  wire        reset_n,
    input  wire        s_axi_aresetn,
    input  wire        core_reset_seen_n,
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
    input  wire        clipped,
    input  wire [27:0] h_read_data,
    input  wire [27:0] w_read_data,
    input  wire [31:0] table_read_data,
    input  wire        table_read_done,
    output wire        freeze_sample,
    output wire [7:0]  bulk_delay,
    output wire [11:0] step,
    output wire [1:0]  h_read_index,
    output wire [4:0]  w_read_index,
    output wire        table_read_request,
    output wire [8:0]  table_read_index
);

    // verilator lint_off UNUSEDSIGNAL
    wire [1:0]  bus_stage_n;
    // verilator lint_on UNUSEDSIGNAL
    wire        bus_reset_n;

    reset_synchronizer #(
        .STAGES(2)
    ) u_bus_reset (
        .clk(s_axi_aclk),
        .reset_in_n(s_axi_aresetn),
        .scan_mode(1'b0),
        .stage_n(bus_stage_n),
        .reset_n(bus_reset_n)
    );

    wire        init_active;
    wire        init_done;
    wire [7:0]  cycle_address;
    wire [1:0]  phase;
    wire [7:0]  period_count;

    memory_init u_memory_init (
        .clk(clk),
        .reset_n(reset_n),
        .init_active(init_active),
        .init_done(init_done),
        .cycle_address(cycle_address),
        .phase(phase),
        .period_count(period_count)
    );

    wire [9:0]   bus_address;
    wire [11:0]  bus_write_data;
    wire [19:16] bus_write_data_high;
    wire [2:0]   bus_write_strobe;
    wire         bus_write_commit;
    wire         bus_read_request;
    wire         bus_write_error;
    wire         bus_read_error;
    wire [31:0]  bus_read_data;

    axi_slave u_axi_slave (
        .clk(s_axi_aclk),
        .reset_n(bus_reset_n),
        .reset_port_n(s_axi_aresetn),
        .core_reset_seen_n(core_reset_seen_n),
        .init_done(init_done),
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
        .address(bus_address),
        .write_data(bus_write_data),
        .write_data_high(bus_write_data_high),
        .write_strobe(bus_write_strobe),
        .write_commit(bus_write_commit),
        .read_request(bus_read_request),
        .write_error(bus_write_error),
        .read_error(bus_read_error),
        .read_data(bus_read_data)
    );

    wire freeze;
    wire frozen;

    control_registers #(
        .OUT_TAPS(8),
        .H_READ_LATENCY(1),
        .W_READ_LATENCY(2)
    ) u_control_registers (
        .clk(clk),
        .reset_n(reset_n),
        .address(bus_address),
        .write_data(bus_write_data),
        .write_data_high(bus_write_data_high),
        .write_strobe(bus_write_strobe),
        .write_commit(bus_write_commit),
        .read_request(bus_read_request),
        .write_error(bus_write_error),
        .read_error(bus_read_error),
        .read_data(bus_read_data),
        .init_done(init_done),
        .frozen(frozen),
        .clipped(clipped),
        .freeze(freeze),
        .bulk_delay(bulk_delay),
        .step(step),
        .h_read_index(h_read_index),
        .h_read_data(h_read_data),
        .w_read_index(w_read_index),
        .w_read_data(w_read_data),
        .table_read_request(table_read_request),
        .table_read_index(table_read_index),
        .table_read_data(table_read_data),
        .table_read_done(table_read_done)
    );

    // verilator lint_off UNUSEDSIGNAL
    wire [3:0] step_output;
    wire [3:0] step_table;
    wire [3:0] step_input;
    // verilator lint_on UNUSEDSIGNAL

    adaptation_control u_adaptation_control (
        .clk(clk),
        .reset_n(reset_n),
        .phase(phase),
        .freeze(freeze),
        .step(step),
        .freeze_sample(freeze_sample),
        .frozen(frozen),
        .step_output(step_output),
        .step_table(step_table),
        .step_input(step_input)
    );

endmodule

// The scope's two clocks from the solver's own steps: clk rises every second
// step, and s_axi_aclk with every other rising edge of clk.
module status_clocks (
    input wire        reset_n,
    input wire        s_axi_aresetn,
    input wire        core_reset_seen_n,
    input wire        s_axi_awvalid,
    input wire [11:0] s_axi_awaddr,
    input wire        s_axi_wvalid,
    input wire [31:0] s_axi_wdata,
    input wire [3:0]  s_axi_wstrb,
    input wire        s_axi_bready,
    input wire        s_axi_arvalid,
    input wire [11:0] s_axi_araddr,
    input wire        s_axi_rready,
    input wire        clipped,
    input wire [27:0] h_read_data,
    input wire [27:0] w_read_data,
    input wire [31:0] table_read_data,
    input wire        table_read_done
);

    reg [1:0] step_count = 2'd0;

    always @($global_clock) begin
        step_count <= step_count + 2'd1;
    end

    wire clk = step_count[0];
    wire s_axi_aclk = step_count == 2'd1 || step_count == 2'd2;

    miter u_miter (
        .in_clk(clk),
        .in_s_axi_aclk(s_axi_aclk),
        .in_reset_n(reset_n),
        .in_s_axi_aresetn(s_axi_aresetn),
        .in_core_reset_seen_n(core_reset_seen_n),
        .in_s_axi_awvalid(s_axi_awvalid),
        .in_s_axi_awaddr(s_axi_awaddr),
        .in_s_axi_wvalid(s_axi_wvalid),
        .in_s_axi_wdata(s_axi_wdata),
        .in_s_axi_wstrb(s_axi_wstrb),
        .in_s_axi_bready(s_axi_bready),
        .in_s_axi_arvalid(s_axi_arvalid),
        .in_s_axi_araddr(s_axi_araddr),
        .in_s_axi_rready(s_axi_rready),
        .in_clipped(clipped),
        .in_h_read_data(h_read_data),
        .in_w_read_data(w_read_data),
        .in_table_read_data(table_read_data),
        .in_table_read_done(table_read_done)
    );

endmodule
