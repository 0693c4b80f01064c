`timescale 1ns / 1ps

module access_tb;

    localparam real CORE_PERIOD_NS = 6.667;
    localparam int  RUN_CYCLES = 3000;
    localparam int  FIRST_RESET_CYCLES = 8;

    logic        clk;
    logic        s_axi_aclk;
    logic        rst_n;
    logic        s_axi_aresetn;
    logic        tx_valid;
    logic [11:0] tx_i;
    logic [11:0] tx_q;
    logic        rx_valid;
    logic [11:0] rx_i;
    logic [11:0] rx_q;
    logic        s_axi_awvalid = 1'b0;
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_wvalid = 1'b0;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_bready = 1'b0;
    logic        s_axi_arvalid = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_rready = 1'b0;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;

    wire         out_valid;
    wire  [13:0] out_i;
    wire  [13:0] out_q;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire  [7:0]  scan_out;

    echo_canceller dut (.*);

    // CLOCKS
    initial begin
        clk = 1'b0;
        s_axi_aclk = 1'b0;
        forever begin
            #(CORE_PERIOD_NS / 2.0);
            clk = 1'b1;
            s_axi_aclk = ~s_axi_aclk;
            #(CORE_PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    // SPARSE LINES
    // Index 0 is the u line, 1 the magnitude line and 2 the v line, with the
    // phases of the specification's table of delay lines.
    localparam logic [1:0] WRITE_PHASE [3] = '{2'd3, 2'd1, 2'd3};
    localparam logic [1:0] READ_PHASE [3] = '{2'd0, 2'd0, 2'd1};
    localparam string LINE_NAME [3] = '{"u", "magnitude", "v"};

    wire [2:0] write_enable = {dut.line_v_a_enable, dut.line_magnitude_a_enable, dut.line_u_a_enable};
    wire [2:0] read_enable = {dut.line_v_b_enable, dut.line_magnitude_b_enable, dut.line_u_b_enable};
    wire [2:0] register_enable = {dut.u_v_history.g_sparse.u_read_gate.enable,
                                  dut.u_magnitude_history.g_sparse.u_read_gate.enable,
                                  dut.u_u_history.g_sparse.u_read_gate.enable};
    wire [3:0] tap_enable = {dut.u_input_fir_update.g_coefficient[3].u_tap_gate.enable,
                             dut.u_input_fir_update.g_coefficient[2].u_tap_gate.enable,
                             dut.u_input_fir_update.g_coefficient[1].u_tap_gate.enable,
                             dut.u_input_fir_update.g_coefficient[0].u_tap_gate.enable};
    wire [3:0] tap_update = dut.u_input_fir_update.tap_update;
    wire       update_enable = dut.u_input_fir_update.u_clock_gate.enable;
    wire       update_busy = dut.u_input_fir_update.delta_apply | (|dut.u_input_fir_update.flight);

    int   failures = 0;
    int   checked = 0;
    int   writes [3] = '{0, 0, 0};
    int   reads [3] = '{0, 0, 0};
    int   tap_cycles [4] = '{0, 0, 0, 0};
    logic [2:0] read_before = '0;

    task automatic fail(input string message);
        if (failures < 10) $error("%s at %0t", message, $time);
        failures++;
    endtask

    // Sampled on the falling edge of clk, once the enables have settled.
    always @(negedge clk) begin
        if (dut.reset_n === 1'b1) begin
            checked++;
            for (int line = 0; line < 3; line++) begin
                if (!dut.init_active && write_enable[line] && dut.phase != WRITE_PHASE[line])
                    fail($sformatf("%s line written in phase %0d", LINE_NAME[line], dut.phase));
                if (read_enable[line] && (dut.init_active || dut.phase != READ_PHASE[line]))
                    fail($sformatf("%s line read in phase %0d, init %b", LINE_NAME[line], dut.phase, dut.init_active));
                if (register_enable[line] !== (read_before[line] | dut.init_active))
                    fail($sformatf("%s read register clocked %b, read in the cycle before %b",
                                   LINE_NAME[line], register_enable[line], read_before[line]));
                if (!dut.init_active && write_enable[line]) writes[line]++;
                if (read_enable[line]) reads[line]++;
            end
            for (int tap = 0; tap < 4; tap++) begin
                if (tap_enable[tap] !== tap_update[3 - tap])
                    fail($sformatf("h%0d clocked %b with its update %b", tap, tap_enable[tap], tap_update[3 - tap]));
                if (tap_enable[tap]) tap_cycles[tap]++;
            end
            if (update_enable !== update_busy)
                fail($sformatf("input FIR update clocked %b with anchors in flight %b", update_enable, update_busy));
        end
        read_before = (dut.reset_n === 1'b1) ? read_enable : 3'b000;
    end

    // TRAFFIC
    // Random samples in every cycle keep anchors applied from the end of
    // memory_init on, so every tap is updated many times.
    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        {tx_valid, rx_valid} = 2'b11;
        {tx_i, tx_q, rx_i, rx_q} = '0;
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        repeat (FIRST_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;

        // A second core reset in a random phase, after adaptation has run
        repeat (RUN_CYCLES / 2 + $urandom_range(3)) begin
            @(negedge clk);
            {tx_i, tx_q, rx_i, rx_q} = {$urandom, $urandom};
        end
        rst_n = 1'b0;
        repeat (FIRST_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (RUN_CYCLES / 2) begin
            @(negedge clk);
            {tx_i, tx_q, rx_i, rx_q} = {$urandom, $urandom};
        end

        // Each sparse port must have worked about one cycle in four outside
        // memory_init, and each tap must have been updated, or the run proved
        // nothing.
        for (int line = 0; line < 3; line++) begin
            if (writes[line] < RUN_CYCLES / 8 || reads[line] < RUN_CYCLES / 8)
                fail($sformatf("%s line: only %0d writes and %0d reads", LINE_NAME[line], writes[line], reads[line]));
        end
        for (int tap = 0; tap < 4; tap++) begin
            if (tap_cycles[tap] < RUN_CYCLES / 16)
                fail($sformatf("h%0d updated in only %0d cycles", tap, tap_cycles[tap]));
        end
        $display("access: %0d cycles checked; writes u %0d, magnitude %0d, v %0d; reads u %0d, magnitude %0d, v %0d; tap updates %0d %0d %0d %0d",
                 checked, writes[0], writes[1], writes[2], reads[0], reads[1], reads[2],
                 tap_cycles[0], tap_cycles[1], tap_cycles[2], tap_cycles[3]);
        if (failures == 0) $display("access: PASS");
        else $display("access: FAIL (%0d violations)", failures);
        $finish;
    end

endmodule
