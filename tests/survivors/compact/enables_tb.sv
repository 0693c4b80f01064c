`timescale 1ns / 1ps

// Every clock gate pulses only on its enable or in scan mode.
module gate_watch (
    input wire clk,
    input wire enable,
    input wire gated_clk
);

    logic expected;

    initial enables_tb.gates++;

    // The latch holds the enable of the low phase, which the edge still sees.
    always @(posedge clk) begin
        expected = enable | enables_tb.scan_mode;
        #0.5;
        if (enables_tb.checking) begin
            enables_tb.gate_cycles++;
            if (gated_clk !== expected)
                enables_tb.fault($sformatf("%m: gated clock %b with enable %b and scan_mode %b",
                                           gated_clk, enable, enables_tb.scan_mode));
        end
    end

endmodule

// No SRAM port reads in a cycle in which it writes.
module sram_watch (
    input wire A_CLK,
    input wire A_MEN,
    input wire A_WEN,
    input wire A_REN,
    input wire B_CLK,
    input wire B_MEN,
    input wire B_WEN,
    input wire B_REN
);

    longint writes = 0;
    longint reads = 0;

    initial enables_tb.macros++;

    always @(posedge A_CLK) begin
        if (enables_tb.checking) begin
            if (A_MEN === 1'b1 && A_WEN === 1'b1 && A_REN === 1'b1)
                enables_tb.fault($sformatf("%m: port A reads while it writes"));
            if (A_MEN === 1'b1 && A_WEN === 1'b1) writes++;
            if (A_MEN === 1'b1 && A_REN === 1'b1) reads++;
        end
    end

    always @(posedge B_CLK) begin
        if (enables_tb.checking) begin
            if (B_MEN === 1'b1 && B_WEN === 1'b1 && B_REN === 1'b1)
                enables_tb.fault($sformatf("%m: port B reads while it writes"));
            if (B_MEN === 1'b1 && B_WEN === 1'b1) writes++;
            if (B_MEN === 1'b1 && B_REN === 1'b1) reads++;
        end
    end

endmodule

bind clock_gate gate_watch u_gate_watch (.clk(clk), .enable(enable), .gated_clk(gated_clk));
bind sram_2p_checked sram_watch u_sram_watch (.*);
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_watch u_sram_watch (.*);

module enables_tb;

    localparam real CORE_PERIOD_NS = 6.25;
    localparam int  RESET_CYCLES = 16;
    localparam int  RUN_CYCLES = 60000;
    localparam int  FAULT_LIMIT = 10;

    logic        clk;
    logic        s_axi_aclk;
    logic        rst_n = 1'b0;
    logic        s_axi_aresetn = 1'b0;
    logic        tx_valid = 1'b0;
    logic [11:0] tx_i = '0;
    logic [11:0] tx_q = '0;
    logic        rx_valid = 1'b0;
    logic [11:0] rx_i = '0;
    logic [11:0] rx_q = '0;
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

    echo_canceller_compact dut (.*);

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

    // VERDICT
    int  gates = 0;
    int  macros = 0;
    bit  checking = 1'b0;
    longint gate_cycles = 0;
    int  faults = 0;

    function automatic void fault(string message);
        if (faults < FAULT_LIMIT) $error("enables: %s at %0t", message, $time);
        faults++;
    endfunction

    // COVERAGE
    longint frozen_cycles = 0;
    longint anchors = 0;
    longint table_reads = 0;

    always @(posedge clk) begin
        if (checking) begin
            if (dut.u_core.u_output_fir.g_lane[1].u_lane.frozen === 1'b1) frozen_cycles++;
            if (dut.u_core.u_gain_update.update_write === 1'b1) anchors++;
            if (dut.u_core.u_gain_table.readback_read === 1'b1) table_reads++;
        end
    end

    // BUS MASTER
    task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
        @(negedge clk);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        do @(posedge s_axi_aclk); while (!s_axi_awready);
        @(negedge clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        do @(posedge s_axi_aclk); while (!s_axi_bvalid);
        @(negedge clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address);
        @(negedge clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        do @(posedge s_axi_aclk); while (!s_axi_arready);
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        do @(posedge s_axi_aclk); while (!s_axi_rvalid);
        @(negedge clk);
        s_axi_rready = 1'b0;
    endtask

    semaphore bus = new(1);

    // STIMULUS
    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (4) @(negedge clk);
        checking = 1'b1;
    end

    // Samples in every cycle, so anchors are applied from the end of
    // memory_init on.
    initial begin
        @(posedge rst_n);
        forever begin
            @(negedge clk);
            tx_valid = 1'b1;
            rx_valid = 1'b1;
            tx_i = 12'($signed(10'($urandom)));
            tx_q = 12'($signed(10'($urandom)));
            rx_i = 12'($signed(10'($urandom)));
            rx_q = 12'($signed(10'($urandom)));
        end
    end

    // Freezes of 200 to 2,000 cycles between runs of 500 to 3,000.
    initial begin
        @(posedge rst_n);
        repeat (400) @(negedge clk);
        forever begin
            repeat ($urandom_range(500, 3000)) @(negedge clk);
            bus.get();
            axi_write(12'h004, 32'd1);
            bus.put();
            repeat ($urandom_range(200, 2000)) @(negedge clk);
            bus.get();
            axi_write(12'h004, 32'd0);
            bus.put();
        end
    end

    // Table and coefficient readback between the writes
    initial begin
        @(posedge rst_n);
        repeat (400) @(negedge clk);
        forever begin
            repeat ($urandom_range(20, 400)) @(negedge clk);
            bus.get();
            repeat ($urandom_range(1, 12)) begin
                if ($urandom_range(3) == 0) axi_read(12'h200 + 12'(4 * $urandom_range(7)));
                else axi_read(12'h800 + 12'(4 * $urandom_range(511)));
            end
            bus.put();
        end
    end

    // END OF RUN
    // A run without frozen periods, table writes or readback shows nothing.
    initial begin
        @(posedge rst_n);
        repeat (RUN_CYCLES) @(negedge clk);
        checking = 1'b0;
        if (gates == 0 || macros == 0) fault($sformatf("%0d clock gates and %0d SRAMs watched", gates, macros));
        if (frozen_cycles < RUN_CYCLES / 20) fault($sformatf("only %0d frozen cycles", frozen_cycles));
        if (anchors < RUN_CYCLES / 20) fault($sformatf("only %0d table writes", anchors));
        if (table_reads < 100) fault($sformatf("only %0d table reads", table_reads));
        $display("enables: seed %0d, %0d cycles; %0d clock gates over %0d gate cycles, %0d SRAMs; %0d frozen cycles, %0d table writes, %0d table reads",
                 seed, RUN_CYCLES, gates, gate_cycles, macros, frozen_cycles, anchors, table_reads);
        if (faults == 0) $display("enables: PASS");
        else $display("enables: FAIL (%0d faults)", faults);
        $finish;
    end

endmodule
