`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS = 8;
    localparam int  MARGIN = 200;            // shifts beyond the longest chain
    localparam real SHIFT_PERIOD_NS = 40.0;  // 25 MHz on both clocks

    logic       clock;
    logic [7:0] scan_in;
    wire  [7:0] scan_out;

    echo_canceller dut (
        .clk(clock),
        .rst_n(1'b1),
        .tx_valid(1'b0),
        .tx_i(12'd0),
        .tx_q(12'd0),
        .rx_valid(1'b0),
        .rx_i(12'd0),
        .rx_q(12'd0),
        .out_valid(),
        .out_i(),
        .out_q(),
        .s_axi_aclk(clock),
        .s_axi_aresetn(1'b1),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(),
        .s_axi_awaddr(12'd0),
        .s_axi_wvalid(1'b0),
        .s_axi_wready(),
        .s_axi_wdata(32'd0),
        .s_axi_wstrb(4'd0),
        .s_axi_bvalid(),
        .s_axi_bready(1'b0),
        .s_axi_bresp(),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(),
        .s_axi_araddr(12'd0),
        .s_axi_rvalid(),
        .s_axi_rready(1'b0),
        .s_axi_rdata(),
        .s_axi_rresp(),
        .scan_en(1'b1),
        .scan_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Both clocks run in phase in shift mode, so one waveform serves the
    // core chains and the AXI chain alike.
    initial begin
        clock = 1'b0;
        forever #(SHIFT_PERIOD_NS / 2.0) clock = ~clock;
    end

    // CHAIN LENGTHS
    int length [CHAINS];
    int longest;
    int shifts;

    // PATTERNS
    // Each chain gets its own 16-bit LFSR sequence, so a chain that is cut,
    // inverted, crossed with another or a bit longer or shorter shows up.
    logic pattern [CHAINS][];
    logic observed [CHAINS][];

    function automatic void make_pattern(input int chain, input int count);
        logic [15:0] state;
        state = 16'hACE1 ^ (16'h1111 * (chain + 1));
        pattern[chain] = new[count];
        for (int bit_index = 0; bit_index < count; bit_index++) begin
            pattern[chain][bit_index] = state[0];
            state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        end
    endfunction

    // A length d fits when every bit seen from shift d on is the pattern
    // delayed by d shifts.
    function automatic int fitting_length(input int chain);
        for (int delay = 0; delay < shifts; delay++) begin
            bit fits;
            fits = 1'b1;
            for (int shift = delay; shift < shifts && fits; shift++)
                if (observed[chain][shift] !== pattern[chain][shift - delay]) fits = 1'b0;
            if (fits) return delay;
        end
        return -1;
    endfunction

    int failures;

    initial begin
        $timeformat(-9, 1, " ns", 0);

        // Shifting drives the SRAMs with whatever the chains hold, so their
        // port conflict assertions say nothing here.
        $assertoff(0, dut);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
                $fatal(1, "no +length%0d given", chain);
            if (length[chain] < 1) $fatal(1, "chain %0d has length %0d", chain, length[chain]);
            if (length[chain] > longest) longest = length[chain];
        end
        shifts = longest + MARGIN;
        for (int chain = 0; chain < CHAINS; chain++) begin
            make_pattern(chain, shifts);
            observed[chain] = new[shifts];
        end

        // SHIFT
        // Inputs change and outputs are read at the falling edge. The value
        // read after the k-th rising edge is the bit shifted in before edge
        // k - length + 1.
        scan_in = '0;
        @(negedge clock);
        for (int shift = 0; shift < shifts; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][shift];
            @(negedge clock);
            for (int chain = 0; chain < CHAINS; chain++) observed[chain][shift] = scan_out[chain];
        end

        // CHECK
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int expected;
            int mismatches;
            int first_mismatch;
            expected = length[chain] - 1;
            mismatches = 0;
            first_mismatch = -1;
            for (int shift = expected; shift < shifts; shift++) begin
                if (observed[chain][shift] !== pattern[chain][shift - expected]) begin
                    if (first_mismatch < 0) first_mismatch = shift;
                    mismatches++;
                end
            end
            if (mismatches == 0) begin
                $display("scan_shift chain %0d: PASS, %0d flops, %0d bits delivered", chain,
                         length[chain], shifts - expected);
            end else begin
                int measured;
                measured = fitting_length(chain);
                $error("scan_shift chain %0d: FAIL, %0d of %0d bits wrong from shift %0d; %s", chain,
                       mismatches, shifts - expected, first_mismatch,
                       measured < 0 ? "no length fits the output"
                                    : $sformatf("it behaves as %0d flops, not %0d", measured + 1, length[chain]));
                failures++;
            end
        end

        if (failures)
            $error("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
        else
            $display("scan_shift: PASS, %0d chains", CHAINS);
        $finish;
    end

endmodule
