// Top level of the transmit-echo canceller.
module echo_canceller #(
    parameter OUT_TAPS = 8
) (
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
    // verilator lint_off UNUSEDSIGNAL
    input  wire        scan_en,          // used once the chains are stitched
    input  wire [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        scan_mode,
    output wire [7:0]  scan_out
);

    localparam LANES = (OUT_TAPS + 3) / 4;

    assign scan_out = 8'd0;

    // RESETS
    // verilator lint_off UNUSEDSIGNAL
    wire [2:0] core_stage_n;               // the bus side watches stage 2
    wire [1:0] bus_stage_n;
    // verilator lint_on UNUSEDSIGNAL
    wire       reset_n;
    wire       bus_reset_n;

    reset_synchronizer #(
        .STAGES(3)
    ) u_core_reset (
        .clk(clk),
        .reset_in_n(rst_n),
        .scan_mode(scan_mode),
        .stage_n(core_stage_n),
        .reset_n(reset_n)
    );

    reset_synchronizer #(
        .STAGES(2)
    ) u_bus_reset (
        .clk(s_axi_aclk),
        .reset_in_n(s_axi_aresetn),
        .scan_mode(scan_mode),
        .stage_n(bus_stage_n),
        .reset_n(bus_reset_n)
    );

    // SEQUENCING
    wire       init_active;
    wire       init_done;
    wire [7:0] cycle_address;
    wire [7:0] next_cycle_address;
    wire       next_init_active;
    wire [1:0] phase;
    wire [7:0] period_count;

    memory_init u_memory_init (
        .clk(clk),
        .reset_n(reset_n),
        .init_active(init_active),
        .init_done(init_done),
        .cycle_address(cycle_address),
        .next_cycle_address(next_cycle_address),
        .next_init_active(next_init_active),
        .phase(phase),
        .period_count(period_count)
    );

    // BUS INTERFACE
    wire [9:0]  bus_address;
    wire [11:0] bus_write_data;
    wire [19:16] bus_write_data_high;
    wire [2:0]  bus_write_strobe;
    wire        bus_write_commit;
    wire        bus_read_request;
    wire        bus_write_error;
    wire        bus_read_error;
    wire [31:0] bus_read_data;

    axi_slave u_axi_slave (
        .clk(s_axi_aclk),
        .reset_n(bus_reset_n),
        .reset_port_n(s_axi_aresetn),
        .core_reset_seen_n(core_stage_n[1]),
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

    // CONFIGURATION AND STATUS
    wire        freeze;
    wire        frozen;
    wire [7:0]  next_bulk_delay;
    wire [11:0] step;
    wire [1:0]  h_read_index;
    wire [27:0] h_read_data;
    wire [4:0]  w_read_index;
    wire [27:0] w_read_data;
    wire        table_read_request;
    wire [8:0]  table_read_index;
    wire [31:0] table_read_data;
    wire        table_read_done;
    wire        output_clipped;     // the output sample clipped

    // W passes a lane register and the output FIR's own, H one register
    control_registers #(
        .OUT_TAPS(OUT_TAPS),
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
        .clipped(output_clipped),
        .freeze(freeze),
        .bulk_delay(),
        .next_bulk_delay(next_bulk_delay),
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

    wire       freeze_sample;
    wire [3:0] step_output;
    wire [3:0] step_table;
    wire [3:0] step_input;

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

    // TRANSMIT PORT
    reg [11:0] x_i;
    reg [11:0] x_q;

    always @(posedge clk) begin
        if (tx_valid & init_done) begin
            x_i <= tx_i;
            x_q <= tx_q;
        end else begin
            x_i <= 12'd0;
            x_q <= 12'd0;
        end
    end

    // MEMORIES
    wire [7:0]  bulk_a_address;
    wire [23:0] bulk_a_write_data;
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] bulk_a_read_data;           // port A only writes
    // verilator lint_on UNUSEDSIGNAL
    wire        bulk_b_enable;
    wire [7:0]  bulk_b_address;
    wire [31:0] bulk_b_read_data;

    // SRAM pins that never change are tied here, where the SRAMs stand,
    // rather than in the units, whose ports synthesis keeps: a constant that
    // crosses a kept port leaves a gate with a tied input at the macro.

    // Port A writes in every cycle and port B only reads.
    sram_2p_256x32 u_bulk_delay (
        .clk(clk),
        .a_enable(1'b1),
        .a_write(1'b1),
        .a_address(bulk_a_address),
        .a_write_data({8'd0, bulk_a_write_data}),
        .a_read_data(bulk_a_read_data),
        .b_enable(bulk_b_enable),
        .b_write(1'b0),
        .b_address(bulk_b_address),
        .b_write_data(32'd0),
        .b_read_data(bulk_b_read_data)
    );

    wire        even_a_enable;
    wire [7:0]  even_a_address;
    wire [31:0] even_a_read_data;
    wire        even_b_enable;
    wire        even_b_write;
    wire [7:0]  even_b_address;
    wire [31:0] even_b_write_data;
    wire [31:0] even_b_read_data;

    // Port A of each bank only reads.
    sram_2p_256x32 u_gain_even (
        .clk(clk),
        .a_enable(even_a_enable),
        .a_write(1'b0),
        .a_address(even_a_address),
        .a_write_data(32'd0),
        .a_read_data(even_a_read_data),
        .b_enable(even_b_enable),
        .b_write(even_b_write),
        .b_address(even_b_address),
        .b_write_data(even_b_write_data),
        .b_read_data(even_b_read_data)
    );

    wire        odd_a_enable;
    wire [7:0]  odd_a_address;
    wire [31:0] odd_a_read_data;
    wire        odd_b_enable;
    wire        odd_b_write;
    wire [7:0]  odd_b_address;
    wire [31:0] odd_b_write_data;
    wire [31:0] odd_b_read_data;

    sram_2p_256x32 u_gain_odd (
        .clk(clk),
        .a_enable(odd_a_enable),
        .a_write(1'b0),
        .a_address(odd_a_address),
        .a_write_data(32'd0),
        .a_read_data(odd_a_read_data),
        .b_enable(odd_b_enable),
        .b_write(odd_b_write),
        .b_address(odd_b_address),
        .b_write_data(odd_b_write_data),
        .b_read_data(odd_b_read_data)
    );

    wire [7:0]  line_xd_a_address;
    wire [23:0] line_xd_a_write_data;
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] line_xd_a_read_data;           // port A only writes
    // verilator lint_on UNUSEDSIGNAL
    wire        line_xd_b_enable;
    wire [7:0]  line_xd_b_address;
    wire [31:0] line_xd_b_read_data;

    // Port A of each history line only writes and port B only reads. The xd
    // line writes in every cycle, so its port A is always enabled.
    // The compact level builds the four history lines from 64-word macros,
    // chosen here rather than by a parameter so that the other levels keep
    // their instance names.
`ifdef COMPACT
    sram_2p_64x32 u_line_xd (
`else
    sram_2p_256x32 u_line_xd (
`endif
        .clk(clk),
        .a_enable(1'b1),
        .a_write(1'b1),
        .a_address(line_xd_a_address),
        .a_write_data({8'd0, line_xd_a_write_data}),
        .a_read_data(line_xd_a_read_data),
        .b_enable(line_xd_b_enable),
        .b_write(1'b0),
        .b_address(line_xd_b_address),
        .b_write_data(32'd0),
        .b_read_data(line_xd_b_read_data)
    );

    wire        line_u_a_enable;
    wire [7:0]  line_u_a_address;
    wire [29:0] line_u_a_write_data;
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] line_u_a_read_data;           // port A only writes
    // verilator lint_on UNUSEDSIGNAL
    wire        line_u_b_enable;
    wire [7:0]  line_u_b_address;
    wire [31:0] line_u_b_read_data;

`ifdef COMPACT
    sram_2p_64x32 u_line_u (
`else
    sram_2p_256x32 u_line_u (
`endif
        .clk(clk),
        .a_enable(line_u_a_enable),
        .a_write(1'b1),
        .a_address(line_u_a_address),
        .a_write_data({2'd0, line_u_a_write_data}),
        .a_read_data(line_u_a_read_data),
        .b_enable(line_u_b_enable),
        .b_write(1'b0),
        .b_address(line_u_b_address),
        .b_write_data(32'd0),
        .b_read_data(line_u_b_read_data)
    );

    wire        line_magnitude_a_enable;
    wire [7:0]  line_magnitude_a_address;
    wire [13:0] line_magnitude_a_write_data;
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] line_magnitude_a_read_data;           // port A only writes
    // verilator lint_on UNUSEDSIGNAL
    wire        line_magnitude_b_enable;
    wire [7:0]  line_magnitude_b_address;
    wire [31:0] line_magnitude_b_read_data;

`ifdef COMPACT
    sram_2p_64x22 u_line_magnitude (
`else
    sram_2p_256x32 u_line_magnitude (
`endif
        .clk(clk),
        .a_enable(line_magnitude_a_enable),
        .a_write(1'b1),
        .a_address(line_magnitude_a_address),
        .a_write_data({18'd0, line_magnitude_a_write_data}),
        .a_read_data(line_magnitude_a_read_data),
        .b_enable(line_magnitude_b_enable),
        .b_write(1'b0),
        .b_address(line_magnitude_b_address),
        .b_write_data(32'd0),
        .b_read_data(line_magnitude_b_read_data)
    );

    wire        line_v_a_enable;
    wire [7:0]  line_v_a_address;
    wire [31:0] line_v_a_write_data;
    // verilator lint_off UNUSEDSIGNAL
    wire [31:0] line_v_a_read_data;           // port A only writes
    // verilator lint_on UNUSEDSIGNAL
    wire        line_v_b_enable;
    wire [7:0]  line_v_b_address;
    wire [31:0] line_v_b_read_data;

`ifdef COMPACT
    sram_2p_64x32 u_line_v (
`else
    sram_2p_256x32 u_line_v (
`endif
        .clk(clk),
        .a_enable(line_v_a_enable),
        .a_write(1'b1),
        .a_address(line_v_a_address),
        .a_write_data(line_v_a_write_data),
        .a_read_data(line_v_a_read_data),
        .b_enable(line_v_b_enable),
        .b_write(1'b0),
        .b_address(line_v_b_address),
        .b_write_data(32'd0),
        .b_read_data(line_v_b_read_data)
    );

    // FORWARD PATH
    wire [11:0] xd_i;
    wire [11:0] xd_q;

    bulk_delay u_bulk_delay_logic (
        .clk(clk),
        .cycle_address(cycle_address),
        .next_cycle_address(next_cycle_address),
        .next_init_active(next_init_active),
        .next_delay(next_bulk_delay),
        .x_i(x_i),
        .x_q(x_q),
        .xd_i(xd_i),
        .xd_q(xd_q),
        .sram_a_address(bulk_a_address),
        .sram_a_write_data(bulk_a_write_data),
        .sram_b_enable(bulk_b_enable),
        .sram_b_address(bulk_b_address),
        .sram_b_read_data(bulk_b_read_data)
    );

    wire [55:0] h_i_bus;
    wire [55:0] h_q_bus;
    wire [11:0] xd_line_i;
    wire [11:0] xd_line_q;
    wire [14:0] u_i;
    wire [14:0] u_q;

    input_fir u_input_fir (
        .clk(clk),
        .xd_i(xd_i),
        .xd_q(xd_q),
        .h_i_bus(h_i_bus),
        .h_q_bus(h_q_bus),
        .xd_line_i(xd_line_i),
        .xd_line_q(xd_line_q),
        .u_i(u_i),
        .u_q(u_q)
    );

    wire [13:0] magnitude;

    magnitude u_magnitude (
        .clk(clk),
        .u_i(u_i),
        .u_q(u_q),
        .mag(magnitude)
    );

    wire [31:0] entry_even;
    wire [31:0] entry_odd;
    wire [5:0]  entry_weight_even;
    wire [5:0]  entry_weight_odd;
    wire        update_read;
    wire        update_write;
    wire        update_write_even;
    wire [7:0]  update_address_even;
    wire [7:0]  update_address_odd;
    wire [31:0] update_data_even;
    wire [31:0] update_data_odd;
    wire [31:0] pair_even;
    wire [31:0] pair_odd;

    gain_table u_gain_table (
        .clk(clk),
        .reset_n(reset_n),
        .init_active(init_active),
        .cycle_address(cycle_address),
        .phase(phase),
        .magnitude(magnitude),
        .entry_even(entry_even),
        .entry_odd(entry_odd),
        .entry_weight_even(entry_weight_even),
        .entry_weight_odd(entry_weight_odd),
        .update_read(update_read),
        .update_write(update_write),
        .update_write_even(update_write_even),
        .update_address_even(update_address_even),
        .update_address_odd(update_address_odd),
        .update_data_even(update_data_even),
        .update_data_odd(update_data_odd),
        .pair_even(pair_even),
        .pair_odd(pair_odd),
        .table_read_request(table_read_request),
        .table_read_index(table_read_index),
        .table_read_data(table_read_data),
        .table_read_done(table_read_done),
        .even_a_enable(even_a_enable),
        .even_a_address(even_a_address),
        .even_a_read_data(even_a_read_data),
        .even_b_enable(even_b_enable),
        .even_b_write(even_b_write),
        .even_b_address(even_b_address),
        .even_b_write_data(even_b_write_data),
        .even_b_read_data(even_b_read_data),
        .odd_a_enable(odd_a_enable),
        .odd_a_address(odd_a_address),
        .odd_a_read_data(odd_a_read_data),
        .odd_b_enable(odd_b_enable),
        .odd_b_write(odd_b_write),
        .odd_b_address(odd_b_address),
        .odd_b_write_data(odd_b_write_data),
        .odd_b_read_data(odd_b_read_data)
    );

    wire [15:0] gain_i;
    wire [15:0] gain_q;

    gain_interpolator u_gain_interpolator (
        .clk(clk),
        .entry_even(entry_even),
        .entry_odd(entry_odd),
        .entry_weight_even(entry_weight_even),
        .entry_weight_odd(entry_weight_odd),
        .gain_i(gain_i),
        .gain_q(gain_q)
    );

    wire [15:0] v_i;
    wire [15:0] v_q;

    gain_multiplier u_gain_multiplier (
        .clk(clk),
        .u_i(u_i),
        .u_q(u_q),
        .gain_i(gain_i),
        .gain_q(gain_q),
        .v_i(v_i),
        .v_q(v_q)
    );

    // OUTPUT FIR AND SUBTRACTOR
    wire [34:12] estimate_i;
    wire [34:12] estimate_q;
    wire        error_valid;
    wire [31:0] v_history;
    wire [15:0] delta_i;
    wire [15:0] delta_q;
    wire        delta_apply;

    output_fir #(
        .OUT_TAPS(OUT_TAPS)
    ) u_output_fir (
        .clk(clk),
        .reset_n(reset_n),
        .scan_mode(scan_mode),
        .init_done(init_done),
        .phase(phase),
        .freeze_sample(freeze_sample),
        .step_output(step_output),
        .v_i(v_i),
        .v_q(v_q),
        .anchor_i(v_history[15:0]),
        .anchor_q(v_history[31:16]),
        .error_i(out_i),
        .error_q(out_q),
        .error_valid(error_valid),
        .estimate_i(estimate_i),
        .estimate_q(estimate_q),
        .delta_i(delta_i),
        .delta_q(delta_q),
        .delta_apply(delta_apply),
        .w_read_index(w_read_index),
        .w_read_data(w_read_data)
    );

    canceller_output u_canceller_output (
        .clk(clk),
        .reset_n(reset_n),
        .init_done(init_done),
        .rx_valid(rx_valid),
        .rx_i(rx_i),
        .rx_q(rx_q),
        .estimate_i(estimate_i),
        .estimate_q(estimate_q),
        .out_valid(out_valid),
        .out_i(out_i),
        .out_q(out_q),
        .error_valid(error_valid),
        .clipped(output_clipped)
    );

    // REGRESSOR HISTORY
    wire [23:0] xd_history;
    wire [29:0] u_history;
    wire [13:0] magnitude_history;

    delay_line #(
        .WIDTH(24),
        .OFFSET(4 * LANES + 29)
    ) u_xd_history (
        .clk(clk),
        .reset_n(reset_n),
        .scan_mode(scan_mode),
        .init_active(init_active),
        .cycle_address(cycle_address),
        .write_data({xd_line_q, xd_line_i}),
        .read_data(xd_history),
        .sram_a_enable(),                   // high: tied at u_line_xd
        .sram_a_address(line_xd_a_address),
        .sram_a_write_data(line_xd_a_write_data),
        .sram_b_enable(line_xd_b_enable),
        .sram_b_address(line_xd_b_address),
        .sram_b_read_data(line_xd_b_read_data)
    );

    delay_line #(
        .WIDTH(30),
        .OFFSET(4 * LANES + 17),
        .EVERY_CYCLE(0),
        .READ_PHASE(0)
    ) u_u_history (
        .clk(clk),
        .reset_n(reset_n),
        .scan_mode(scan_mode),
        .init_active(init_active),
        .cycle_address(cycle_address),
        .write_data({u_q, u_i}),
        .read_data(u_history),
        .sram_a_enable(line_u_a_enable),
        .sram_a_address(line_u_a_address),
        .sram_a_write_data(line_u_a_write_data),
        .sram_b_enable(line_u_b_enable),
        .sram_b_address(line_u_b_address),
        .sram_b_read_data(line_u_b_read_data)
    );

    delay_line #(
        .WIDTH(14),
        .OFFSET(4 * LANES + 11),
        .EVERY_CYCLE(0),
        .READ_PHASE(0)
    ) u_magnitude_history (
        .clk(clk),
        .reset_n(reset_n),
        .scan_mode(scan_mode),
        .init_active(init_active),
        .cycle_address(cycle_address),
        .write_data(magnitude),
        .read_data(magnitude_history),
        .sram_a_enable(line_magnitude_a_enable),
        .sram_a_address(line_magnitude_a_address),
        .sram_a_write_data(line_magnitude_a_write_data),
        .sram_b_enable(line_magnitude_b_enable),
        .sram_b_address(line_magnitude_b_address),
        .sram_b_read_data(line_magnitude_b_read_data)
    );

    delay_line #(
        .WIDTH(32),
        .OFFSET(2),
        .EVERY_CYCLE(0),
        .READ_PHASE(1)
    ) u_v_history (
        .clk(clk),
        .reset_n(reset_n),
        .scan_mode(scan_mode),
        .init_active(init_active),
        .cycle_address(cycle_address),
        .write_data({v_q, v_i}),
        .read_data(v_history),
        .sram_a_enable(line_v_a_enable),
        .sram_a_address(line_v_a_address),
        .sram_a_write_data(line_v_a_write_data),
        .sram_b_enable(line_v_b_enable),
        .sram_b_address(line_v_b_address),
        .sram_b_read_data(line_v_b_read_data)
    );

    // ADAPTATION OF THE TABLE AND THE INPUT FIR
    wire [5:0] pair_weight_even;
    wire [5:0] pair_weight_odd;

    gain_update #(
        .OUT_TAPS(OUT_TAPS)
    ) u_gain_update (
        .clk(clk),
        .reset_n(reset_n),
        .scan_mode(scan_mode),
        .period_count(period_count),
        .step_table(step_table),
        .delta_i(delta_i),
        .delta_q(delta_q),
        .delta_apply(delta_apply),
        .u_history(u_history),
        .magnitude_history(magnitude_history),
        .update_read(update_read),
        .update_write(update_write),
        .update_write_even(update_write_even),
        .update_address_even(update_address_even),
        .update_address_odd(update_address_odd),
        .update_data_even(update_data_even),
        .update_data_odd(update_data_odd),
        .pair_even(pair_even),
        .pair_odd(pair_odd),
        .pair_weight_even(pair_weight_even),
        .pair_weight_odd(pair_weight_odd)
    );

    input_fir_update #(
        .OUT_TAPS(OUT_TAPS)
    ) u_input_fir_update (
        .clk(clk),
        .reset_n(reset_n),
        .scan_mode(scan_mode),
        .period_count(period_count),
        .step_input(step_input),
        .delta_i(delta_i),
        .delta_q(delta_q),
        .delta_apply(delta_apply),
        .pair_even(pair_even),
        .pair_odd(pair_odd),
        .pair_weight_even(pair_weight_even),
        .pair_weight_odd(pair_weight_odd),
        .xd_history(xd_history),
        .h_i_bus(h_i_bus),
        .h_q_bus(h_q_bus),
        .h_read_index(h_read_index),
        .h_read_data(h_read_data)
    );

endmodule
