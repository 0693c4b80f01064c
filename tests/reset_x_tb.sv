`timescale 1ns / 1ps

module reset_x_tb;

    localparam real CORE_PERIOD_NS = 6.667;
    localparam int  MINIMUM_AXI_EDGES = 4;
    localparam int  WATCH_CYCLES = 400;      // past the end of memory_init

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
    logic        s_axi_awvalid;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_wvalid;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bready;
    logic        s_axi_arvalid;
    logic [11:0] s_axi_araddr;
    logic        s_axi_rready;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;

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
    // Every s_axi_aclk rising edge is a clk rising edge of the same time step.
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

    // CONTROL OUTPUTS
    logic       check_core;
    logic       check_axi;
    int         checked_cycles;
    int         failures;
    string      step_name;

    wire [8:0] core_controls = {out_valid, scan_out};
    wire [8:0] axi_controls = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                               s_axi_arready, s_axi_rvalid, s_axi_rresp};

    task automatic report_unknown();
        if (check_core) begin
            if ($isunknown(out_valid))     $error("%s: out_valid is %b at %0t", step_name, out_valid, $time);
            if ($isunknown(scan_out))      $error("%s: scan_out is %b at %0t", step_name, scan_out, $time);
        end
        if (check_axi) begin
            if ($isunknown(s_axi_awready)) $error("%s: s_axi_awready is %b at %0t", step_name, s_axi_awready, $time);
            if ($isunknown(s_axi_wready))  $error("%s: s_axi_wready is %b at %0t", step_name, s_axi_wready, $time);
            if ($isunknown(s_axi_bvalid))  $error("%s: s_axi_bvalid is %b at %0t", step_name, s_axi_bvalid, $time);
            if ($isunknown(s_axi_bresp))   $error("%s: s_axi_bresp is %b at %0t", step_name, s_axi_bresp, $time);
            if ($isunknown(s_axi_arready)) $error("%s: s_axi_arready is %b at %0t", step_name, s_axi_arready, $time);
            if ($isunknown(s_axi_rvalid))  $error("%s: s_axi_rvalid is %b at %0t", step_name, s_axi_rvalid, $time);
            if ($isunknown(s_axi_rresp))   $error("%s: s_axi_rresp is %b at %0t", step_name, s_axi_rresp, $time);
        end
    endtask

    // Sampled on the falling edge of clk, away from every register update.
    always @(negedge clk) begin
        if (check_core || check_axi) begin
            if ((check_core && $isunknown(core_controls)) || (check_axi && $isunknown(axi_controls))) begin
                if (failures < 5) report_unknown();
                failures++;
            end
            checked_cycles++;
        end
    end

    // RESET SEQUENCES
    // A reset is asserted just after an s_axi_aclk edge and released just
    // after the fourth s_axi_aclk edge that samples it low, which is also the
    // eighth clk edge. The outputs must be known from that edge on.
    task automatic reset_and_watch(input string name, input bit core, input bit axi,
                                   input bit watch_core, input bit watch_axi);
        @(posedge s_axi_aclk);
        @(negedge clk);
        step_name = {name, ", in reset"};
        {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = '0;
        if (core) rst_n = 1'b0;
        if (axi) s_axi_aresetn = 1'b0;
        repeat (MINIMUM_AXI_EDGES - 1) @(posedge s_axi_aclk);
        check_core = watch_core;
        check_axi = watch_axi;
        @(posedge s_axi_aclk);
        @(negedge clk);
        step_name = name;
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        repeat (WATCH_CYCLES) @(negedge clk);
        step_name = {name, ", later"};
    endtask

    // AXI TRANSFERS
    // The master waits a bounded time for each handshake, so a slave that
    // never answers fails the run.
    typedef enum {WRITE_ADDRESS, WRITE_RESPONSE, READ_ADDRESS, READ_DATA} bus_phase_t;

    task automatic bus_wait(input bus_phase_t phase, input logic [11:0] address);
        logic ready;
        int   edges;
        edges = 0;
        do begin
            @(posedge s_axi_aclk);
            edges++;
            if (edges > 16) $fatal(1, "%s at 0x%03h: no handshake in 16 edges", phase.name(), address);
            case (phase)
                WRITE_ADDRESS:  ready = s_axi_awready;
                WRITE_RESPONSE: ready = s_axi_bvalid;
                READ_ADDRESS:   ready = s_axi_arready;
                default:        ready = s_axi_rvalid;
            endcase
        end while (ready !== 1'b1);
        #1;
    endtask

    task automatic bus_read(input logic [11:0] address);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        bus_wait(READ_ADDRESS, address);
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 'x;
        s_axi_rready = 1'b1;
        bus_wait(READ_DATA, address);
        s_axi_rready = 1'b0;
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        bus_wait(WRITE_ADDRESS, address);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = 'x;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
        s_axi_bready = 1'b1;
        bus_wait(WRITE_RESPONSE, address);
        s_axi_bready = 1'b0;
    endtask

    // STREAMS
    // The core ignores its inputs from the third clk edge that samples rst_n
    // low until two edges after the first that samples it high, so the
    // streams carry unknowns then, and a core register that the reset misses
    // stays unknown. They are unknown before the first core reset too, or
    // known inputs would flush the pipelines and hide a missing reset.
    int   core_low_edges;
    int   core_high_edges;
    logic core_reset_seen;
    logic stream_traffic;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_low_edges++;
            if (core_low_edges >= 3) core_reset_seen = 1'b1;
            core_high_edges = 0;
        end else begin
            core_high_edges++;
            if (core_high_edges > 2 && core_low_edges >= 3) core_low_edges = 0;
        end
        #1;
        if (!core_reset_seen || core_low_edges >= 3) begin
            {tx_valid, tx_i, tx_q, rx_valid, rx_i, rx_q} = 'x;
        end else if (stream_traffic) begin
            tx_valid = $urandom;
            tx_i = $urandom;
            tx_q = $urandom;
            rx_valid = $urandom;
            rx_i = $urandom;
            rx_q = $urandom;
        end else begin
            {tx_valid, tx_i, tx_q, rx_valid, rx_i, rx_q} = '0;
        end
    end

    // STIMULUS
    // The master's valid and ready inputs are unknown until the first reset,
    // from which on they are low outside a transfer. Bus address and data
    // are unknown outside a transfer and the scan inputs always are.
    string test_case;

    initial begin
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        core_low_edges = 0;
        core_high_edges = 0;
        core_reset_seen = 1'b0;
        stream_traffic = 1'b0;
        {s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} = 'x;
        s_axi_awaddr = 'x;
        s_axi_wdata = 'x;
        s_axi_wstrb = 'x;
        s_axi_araddr = 'x;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 'x;
        check_core = 1'b0;
        check_axi = 1'b0;
        checked_cycles = 0;
        failures = 0;
        step_name = "";

        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("case=%s", test_case)) $fatal(1, "no +case given");

        // The SRAM models flag port conflicts at unknown addresses, which an
        // unknown start gives until both domains are reset, so their
        // assertions stay off until then.
        $assertoff(0, dut);

        // A few cycles with both resets inactive leave the state unknown.
        repeat (5) @(negedge clk);

        case (test_case)
            // From an unknown start, a reset alone can only define the
            // outputs of its own domain, since the other is never cleared.
            "core": begin
                reset_and_watch("core reset alone from unknown", 1'b1, 1'b0, 1'b1, 1'b0);
            end
            "axi": begin
                reset_and_watch("AXI reset alone from unknown", 1'b0, 1'b1, 1'b0, 1'b1);
            end
            "both": begin
                reset_and_watch("both resets from unknown", 1'b1, 1'b1, 1'b1, 1'b1);
                $asserton(0, dut);

                // Each reset again in traffic, with a transfer after each
                stream_traffic = 1'b1;
                bus_read(12'h000);
                bus_write(12'h00c, 32'd3);
                reset_and_watch("core reset alone", 1'b1, 1'b0, 1'b1, 1'b1);
                bus_read(12'h008);
                reset_and_watch("AXI reset alone", 1'b0, 1'b1, 1'b1, 1'b1);
                bus_read(12'h000);
                reset_and_watch("both resets", 1'b1, 1'b1, 1'b1, 1'b1);
                bus_read(12'h000);
                bus_write(12'h004, 32'd1);
                repeat (WATCH_CYCLES) @(negedge clk);
            end
            default: $fatal(1, "unknown +case=%s", test_case);
        endcase

        if (checked_cycles == 0) $fatal(1, "no cycle was checked");
        if (failures)
            $error("reset_x %s: FAIL, %0d of %0d cycles with an unknown control output", test_case, failures, checked_cycles);
        else
            $display("reset_x %s: PASS, %0d cycles checked", test_case, checked_cycles);
        $finish;
    end

endmodule
