`timescale 1ns / 1ps

`ifndef MUTANT_TOP
`define MUTANT_TOP mutant_echo_canceller
`endif

module lockstep_tb #(
    parameter int OUT_TAPS = 8
);

    localparam real CORE_PERIOD_NS = 6.667;
    localparam int  WAIT_LIMIT = 4000;     // s_axi_aclk edges that one transfer step may take
    localparam int  TRACE_LIMIT = 4;

    // PORTS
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

    wire         original_out_valid, mutant_out_valid;
    wire  [13:0] original_out_i, mutant_out_i;
    wire  [13:0] original_out_q, mutant_out_q;
    wire         original_s_axi_awready, mutant_s_axi_awready;
    wire         original_s_axi_wready, mutant_s_axi_wready;
    wire         original_s_axi_bvalid, mutant_s_axi_bvalid;
    wire  [1:0]  original_s_axi_bresp, mutant_s_axi_bresp;
    wire         original_s_axi_arready, mutant_s_axi_arready;
    wire         original_s_axi_rvalid, mutant_s_axi_rvalid;
    wire  [31:0] original_s_axi_rdata, mutant_s_axi_rdata;
    wire  [1:0]  original_s_axi_rresp, mutant_s_axi_rresp;
    wire  [7:0]  original_scan_out, mutant_scan_out;

    // The master listens to the original. Once the copies differ the run stops.
    wire         s_axi_awready = original_s_axi_awready;
    wire         s_axi_wready = original_s_axi_wready;
    wire         s_axi_bvalid = original_s_axi_bvalid;
    wire  [1:0]  s_axi_bresp = original_s_axi_bresp;
    wire         s_axi_arready = original_s_axi_arready;
    wire         s_axi_rvalid = original_s_axi_rvalid;
    wire  [31:0] s_axi_rdata = original_s_axi_rdata;
    wire  [1:0]  s_axi_rresp = original_s_axi_rresp;

    echo_canceller #(.OUT_TAPS(OUT_TAPS)) original (
        .clk(clk), .rst_n(rst_n),
        .tx_valid(tx_valid), .tx_i(tx_i), .tx_q(tx_q),
        .rx_valid(rx_valid), .rx_i(rx_i), .rx_q(rx_q),
        .out_valid(original_out_valid), .out_i(original_out_i), .out_q(original_out_q),
        .s_axi_aclk(s_axi_aclk), .s_axi_aresetn(s_axi_aresetn),
        .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(original_s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(original_s_axi_wready),
        .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(original_s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(original_s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(original_s_axi_arready), .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(original_s_axi_rvalid), .s_axi_rready(s_axi_rready),
        .s_axi_rdata(original_s_axi_rdata), .s_axi_rresp(original_s_axi_rresp),
        .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(original_scan_out)
    );

    `MUTANT_TOP #(.OUT_TAPS(OUT_TAPS)) mutant (
        .clk(clk), .rst_n(rst_n),
        .tx_valid(tx_valid), .tx_i(tx_i), .tx_q(tx_q),
        .rx_valid(rx_valid), .rx_i(rx_i), .rx_q(rx_q),
        .out_valid(mutant_out_valid), .out_i(mutant_out_i), .out_q(mutant_out_q),
        .s_axi_aclk(s_axi_aclk), .s_axi_aresetn(s_axi_aresetn),
        .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(mutant_s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(mutant_s_axi_wready),
        .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(mutant_s_axi_bvalid), .s_axi_bready(s_axi_bready), .s_axi_bresp(mutant_s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(mutant_s_axi_arready), .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(mutant_s_axi_rvalid), .s_axi_rready(s_axi_rready),
        .s_axi_rdata(mutant_s_axi_rdata), .s_axi_rresp(mutant_s_axi_rresp),
        .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(mutant_scan_out)
    );

    // CLOCKS
    // Both clocks toggle in one process, so every s_axi_aclk rising edge is a
    // clk rising edge of the same time step.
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

    // RANDOM NUMBERS
    // One xorshift generator per process, seeded from +seed, so the stimulus
    // is the same in every simulator.
    function automatic longint unsigned next_random(inout longint unsigned state);
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        return state;
    endfunction

    function automatic int below(inout longint unsigned state, input int limit);
        return int'(next_random(state) % longint'(limit));
    endfunction

    function automatic int between(inout longint unsigned state, input int low, input int high);
        return low + below(state, high - low + 1);
    endfunction

    function automatic real uniform(inout longint unsigned state);
        return (real'(next_random(state) >> 11) + 1.0) / 9007199254740992.0;
    endfunction

    function automatic real gaussian(inout longint unsigned state);
        real radius;
        radius = $sqrt(-2.0 * $ln(uniform(state)));
        return radius * $cos(6.283185307179586 * uniform(state));
    endfunction

    function automatic longint unsigned seeded(input int seed, input int stream);
        longint unsigned state;
        state = 64'h9e3779b97f4a7c15 * longint'(seed * 8 + stream + 1);
        repeat (4) void'(next_random(state));
        return state;
    endfunction

    int seed;
    longint total_cycles;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", total_cycles)) total_cycles = 2000000;
    end

    // CYCLE COUNT
    longint cycle = 0;
    longint release_cycle = 0;
    int     epoch = 0;
    int     core_resets = 0;
    int     axi_resets = 0;

    // SHARED STATE
    int  echo_delay = 20;          // cycles from tx_* to the echo at rx_*
    int  configured_delay = 0;     // DELAY for this epoch's echo
    int  channel = 0;
    bit  done = 1'b0;

    // ECHO PATH
    // A Wiener-Hammerstein path of the kind the block models: an input FIR,
    // compression and phase turn with the envelope, then an output FIR.
    localparam int CHANNELS = 3;
    localparam int HISTORY = 512;
    real input_taps_i [CHANNELS][4] = '{'{1.0, 0.0, 0.0, 0.0}, '{0.8, 0.3, 0.0, 0.1}, '{0.9, -0.15, 0.05, 0.0}};
    real input_taps_q [CHANNELS][4] = '{'{0.0, 0.0, 0.0, 0.0}, '{0.0, 0.2, -0.18, 0.0}, '{0.1, 0.05, 0.0, 0.0}};
    real output_taps_i [CHANNELS][4] = '{'{0.5, 0.2, 0.0, 0.06}, '{1.0, 0.0, -0.1, 0.0}, '{0.45, 0.12, 0.0, 0.0}};
    real output_taps_q [CHANNELS][4] = '{'{0.0, -0.1, -0.12, 0.0}, '{0.0, 0.2, 0.0, 0.0}, '{0.0, -0.08, 0.04, 0.0}};
    real compression [CHANNELS] = '{0.12, 0.0, 0.3};
    real rotation [CHANNELS] = '{0.25, 0.7, 0.4};
    real saturation [CHANNELS] = '{0.0, 700.0, 0.0};

    real sent_i [4];
    real sent_q [4];
    real bent_i [4];
    real bent_q [4];
    real echo_i [HISTORY];
    real echo_q [HISTORY];
    int  echo_head = 0;

    task automatic echo_step(input real x_i, input real x_q);
        real z_i, z_q, level, gain, angle, y_i, y_q;
        for (int k = 3; k > 0; k--) begin
            sent_i[k] = sent_i[k - 1];
            sent_q[k] = sent_q[k - 1];
            bent_i[k] = bent_i[k - 1];
            bent_q[k] = bent_q[k - 1];
        end
        sent_i[0] = x_i;
        sent_q[0] = x_q;
        z_i = 0.0;
        z_q = 0.0;
        for (int k = 0; k < 4; k++) begin
            z_i += input_taps_i[channel][k] * sent_i[k] - input_taps_q[channel][k] * sent_q[k];
            z_q += input_taps_i[channel][k] * sent_q[k] + input_taps_q[channel][k] * sent_i[k];
        end
        level = (z_i * z_i + z_q * z_q) / (2.0 * 2048.0 * 2048.0);
        gain = 1.0 - compression[channel] * level;
        angle = rotation[channel] * level;
        if (saturation[channel] > 0.0)
            gain = gain / $sqrt(1.0 + (z_i * z_i + z_q * z_q) / (saturation[channel] * saturation[channel]));
        bent_i[0] = gain * (z_i * $cos(angle) - z_q * $sin(angle));
        bent_q[0] = gain * (z_i * $sin(angle) + z_q * $cos(angle));
        y_i = 0.0;
        y_q = 0.0;
        for (int k = 0; k < 4; k++) begin
            y_i += output_taps_i[channel][k] * bent_i[k] - output_taps_q[channel][k] * bent_q[k];
            y_q += output_taps_i[channel][k] * bent_q[k] + output_taps_q[channel][k] * bent_i[k];
        end
        echo_i[echo_head] = y_i;
        echo_q[echo_head] = y_q;
        echo_head = (echo_head + 1) % HISTORY;
    endtask

    function automatic logic [11:0] sample(input real value);
        int whole;
        whole = $rtoi(value < 0.0 ? value - 0.5 : value + 0.5);
        if (whole > 2047) whole = 2047;
        if (whole < -2048) whole = -2048;
        return whole[11:0];
    endfunction

    // STREAMS
    // Segments of a few thousand cycles each pick a transmit kind, the share
    // of valid slots and the noise. The receive stream is the echo of what was
    // sent, tx_valid low sending zero.
    int segment_left = 0;
    int tx_kind = 0;
    int tx_valid_percent = 100;
    int rx_valid_percent = 100;
    real tx_rms = 400.0;
    real noise_rms = 2.0;
    real envelope = 1900.0;
    longint tx_samples = 0;

    initial begin : streams
        longint unsigned state;
        real x_i, x_q, angle;
        int  past, choice;
        state = seeded(seed, 1);
        forever begin
            @(negedge clk);
            if (segment_left == 0) begin
                segment_left = between(state, 500, 30000);
                choice = below(state, 100);
                tx_kind = choice < 50 ? 0 : choice < 65 ? 1 : choice < 75 ? 2 : choice < 80 ? 3 : 4;
                tx_rms = tx_kind == 4 ? real'(between(state, 1000, 1600)) : real'(between(state, 100, 1000));
                envelope = real'(between(state, 1500, 2047));
                tx_valid_percent = tx_kind == 1 ? between(state, 60, 95) : tx_kind == 3 ? 0 : 100;
                rx_valid_percent = below(state, 10) < 7 ? 100 : between(state, 50, 95);
                noise_rms = real'(between(state, 10, 200)) / 10.0;
            end
            segment_left--;

            case (tx_kind)
                2: begin
                    angle = 6.283185307179586 * uniform(state);
                    x_i = envelope * $cos(angle);
                    x_q = envelope * $sin(angle);
                end
                default: begin
                    x_i = tx_rms * gaussian(state);
                    x_q = tx_rms * gaussian(state);
                end
            endcase
            tx_i = sample(x_i);
            tx_q = sample(x_q);
            tx_valid = below(state, 100) < tx_valid_percent;
            if (tx_valid) tx_samples++;
            echo_step(tx_valid ? $itor($signed(tx_i)) : 0.0, tx_valid ? $itor($signed(tx_q)) : 0.0);

            rx_valid = below(state, 100) < rx_valid_percent;
            past = (echo_head - 1 - echo_delay + 2 * HISTORY) % HISTORY;
            if (rx_valid || below(state, 2) == 0) begin
                rx_i = sample(echo_i[past] + noise_rms * gaussian(state));
                rx_q = sample(echo_q[past] + noise_rms * gaussian(state));
            end else begin
                rx_i = 12'(next_random(state));
                rx_q = 12'(next_random(state));
            end
        end
    end

    // AXI4-LITE MASTERS
    // A write master and a read master run apart, so a write and a read
    // sometimes meet at one edge. Either gives up its transfer when the AXI
    // reset comes, because the slave then drops it.
    int writes_okay = 0, writes_error = 0, writes_dropped = 0;
    int reads_okay = 0, reads_error = 0, reads_dropped = 0;
    int freezes = 0;
    int stalls = 0;

    function automatic bit axi_in_reset();
        return s_axi_aresetn !== 1'b1;
    endfunction

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int ready_lag);
        int waited;
        @(negedge clk);
        if (axi_in_reset()) begin
            writes_dropped++;
            return;
        end
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        waited = 0;
        forever begin
            @(posedge s_axi_aclk);
            if (axi_in_reset()) break;
            if (s_axi_awready && s_axi_wready) break;
            if (++waited > WAIT_LIMIT) begin
                stalls++;
                break;
            end
        end
        @(negedge clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (axi_in_reset() || waited > WAIT_LIMIT) begin
            writes_dropped++;
            return;
        end
        repeat (ready_lag) @(negedge clk);
        s_axi_bready = 1'b1;
        waited = 0;
        forever begin
            @(posedge s_axi_aclk);
            if (axi_in_reset()) begin
                writes_dropped++;
                break;
            end
            if (s_axi_bvalid && s_axi_bready) begin
                if (s_axi_bresp == 2'b00) writes_okay++;
                else writes_error++;
                break;
            end
            if (++waited > WAIT_LIMIT) begin
                stalls++;
                break;
            end
        end
        @(negedge clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] address, input int ready_lag);
        int waited;
        @(negedge clk);
        if (axi_in_reset()) begin
            reads_dropped++;
            return;
        end
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        waited = 0;
        forever begin
            @(posedge s_axi_aclk);
            if (axi_in_reset()) break;
            if (s_axi_arready) break;
            if (++waited > WAIT_LIMIT) begin
                stalls++;
                break;
            end
        end
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        if (axi_in_reset() || waited > WAIT_LIMIT) begin
            reads_dropped++;
            return;
        end
        repeat (ready_lag) @(negedge clk);
        s_axi_rready = 1'b1;
        waited = 0;
        forever begin
            @(posedge s_axi_aclk);
            if (axi_in_reset()) begin
                reads_dropped++;
                break;
            end
            if (s_axi_rvalid && s_axi_rready) begin
                if (s_axi_rresp == 2'b00) reads_okay++;
                else reads_error++;
                break;
            end
            if (++waited > WAIT_LIMIT) begin
                stalls++;
                break;
            end
        end
        @(negedge clk);
        s_axi_rready = 1'b0;
    endtask

    // Waits a number of core cycles, cut short by a new epoch.
    task automatic pause(input int cycles, input int started_epoch);
        repeat (cycles) begin
            @(negedge clk);
            if (epoch != started_epoch || done) return;
        end
    endtask

    localparam logic [11:0] CONTROL = 12'h004;
    localparam logic [11:0] DELAY = 12'h00c;
    localparam logic [11:0] STEP = 12'h010;
    localparam logic [11:0] CLIP_COUNT = 12'h014;

    function automatic logic [31:0] step_word(inout longint unsigned state);
        logic [3:0] output_step, table_step, input_step;
        if (below(state, 8) == 0) begin
            output_step = 4'(below(state, 16));
            table_step = 4'(below(state, 16));
            input_step = 4'(below(state, 16));
        end else begin
            output_step = 4'(between(state, 3, 9));
            table_step = 4'(between(state, 0, 6));
            input_step = 4'(between(state, 3, 9));
        end
        return {12'd0, input_step, 4'd0, table_step, 4'd0, output_step};
    endfunction

    initial begin : write_master
        longint unsigned state;
        int seen_epoch, choice, gap;
        logic [3:0] strobe;
        state = seeded(seed, 2);
        seen_epoch = -1;
        @(posedge rst_n);
        while (!done) begin
            // Each epoch starts from its echo's DELAY and a fresh STEP.
            if (seen_epoch != epoch) begin
                seen_epoch = epoch;
                axi_write(DELAY, {24'd0, 8'(configured_delay)}, 4'hf, below(state, 3));
                axi_write(STEP, step_word(state), 4'hf, below(state, 3));
            end

            gap = below(state, 4) == 0 ? between(state, 0, 40) : between(state, 200, 12000);
            pause(gap, seen_epoch);
            if (done || seen_epoch != epoch) continue;

            choice = below(state, 100);
            strobe = below(state, 6) == 0 ? 4'(below(state, 16)) : 4'hf;
            if (choice < 25) begin
                // A freeze held for a while, then released
                axi_write(CONTROL, 32'd1, 4'hf, below(state, 3));
                freezes++;
                pause(between(state, 4, 6000), seen_epoch);
                axi_write(CONTROL, 32'd0, 4'hf, below(state, 3));
            end else if (choice < 45) begin
                axi_write(STEP, step_word(state), strobe, below(state, 4));
            end else if (choice < 60) begin
                // A DELAY away from the echo now and then, and back
                axi_write(DELAY, {24'd0, 8'(below(state, 3) == 0 ? below(state, 256) : configured_delay)},
                          strobe, below(state, 4));
            end else if (choice < 75) begin
                axi_write(CLIP_COUNT, next_random(state), strobe, below(state, 4));
            end else if (choice < 85) begin
                axi_write(12'(4 * below(state, 1024)), next_random(state), strobe, below(state, 4));
            end else begin
                axi_write(CONTROL, {31'(next_random(state)), 1'b0}, strobe, below(state, 4));
            end
        end
    end

    initial begin : read_master
        longint unsigned state;
        int seen_epoch, choice, gap, burst;
        logic [11:0] address;
        state = seeded(seed, 3);
        seen_epoch = -1;
        @(posedge rst_n);
        while (!done) begin
            seen_epoch = epoch;
            gap = below(state, 3) == 0 ? between(state, 0, 8) : between(state, 20, 3000);
            pause(gap, seen_epoch);
            if (done) break;

            // Table readback comes in bursts, so that it meets the updates.
            burst = below(state, 10) == 0 ? between(state, 10, 80) : 1;
            repeat (burst) begin
                choice = below(state, 100);
                if (choice < 10) address = 12'h000 + 12'(4 * below(state, 6));
                else if (choice < 30) address = 12'h100 + 12'(4 * below(state, 4));
                else if (choice < 50) address = 12'h200 + 12'(4 * below(state, OUT_TAPS + 2));
                else if (choice < 95) address = 12'h800 + 12'(4 * below(state, 512));
                else address = 12'(next_random(state));
                axi_read(address, below(state, 4) == 0 ? below(state, 6) : 0);
                if (done) break;
            end
        end
    end

    // RESETS
    // Core resets end each epoch at a random phase, one of them with the AXI
    // reset as well. Some epochs also see an AXI reset alone.
    initial begin : resets
        longint unsigned state;
        longint epoch_end, axi_reset_at;
        int hold;
        state = seeded(seed, 4);
        channel = 0;
        configured_delay = 0;
        echo_delay = 20;
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        s_axi_aresetn = 1'b1;
        release_cycle = cycle;

        while (cycle < total_cycles) begin
            epoch_end = cycle + between(state, 120000, 360000);
            if (epoch_end > total_cycles) epoch_end = total_cycles;
            axi_reset_at = below(state, 3) == 0 ? cycle + between(state, 2000, 100000) : -1;
            while (cycle < epoch_end) begin
                @(negedge clk);
                if (cycle == axi_reset_at) begin
                    s_axi_aresetn = 1'b0;
                    repeat (between(state, 8, 24)) @(negedge clk);
                    s_axi_aresetn = 1'b1;
                    axi_resets++;
                end
            end
            if (cycle >= total_cycles) break;

            // The next epoch gets a new echo path before the core restarts.
            hold = between(state, 8, 30);
            rst_n = 1'b0;
            if (core_resets == 1) s_axi_aresetn = 1'b0;
            channel = below(state, CHANNELS);
            configured_delay = below(state, 5) == 0 ? between(state, 0, 255) : between(state, 0, 30);
            echo_delay = 20 + configured_delay + below(state, 3);
            repeat (hold) @(negedge clk);
            if (core_resets == 1) axi_resets++;
            rst_n = 1'b1;
            s_axi_aresetn = 1'b1;
            core_resets++;
            release_cycle = cycle;
            epoch++;
        end
        done = 1'b1;
        summary();
        if (stalls > 0) begin
            $error("lockstep: %0d AXI transfers stalled, so the stimulus did not run as planned", stalls);
            $fatal(1, "lockstep: FAIL");
        end
        $display("lockstep: PASS, %0d core cycles, no port differed", cycle);
        $finish;
    end

    // ACTIVITY
    // Counted on the original, to show that adaptation ran. Anchor spacing is
    // what both mutants rely on.
    longint anchors = 0, table_writes = 0, frozen_cycles = 0;
    longint last_anchor = -1;
    int     closest_anchors = 1 << 30;

    always @(posedge clk) begin
        if (original.u_input_fir_update.delta_apply === 1'b1) begin
            anchors++;
            if (last_anchor >= 0 && cycle - last_anchor < closest_anchors)
                closest_anchors = int'(cycle - last_anchor);
            last_anchor = cycle;
        end
        if (original.u_gain_update.update_write === 1'b1) table_writes++;
        if (original.frozen === 1'b1) frozen_cycles++;
        if (rst_n !== 1'b1) last_anchor = -1;
    end

    // INTERNAL DIFFERENCES
    // Each mutated signal of the draw's survivors and its control, and the
    // registers behind them, to show how far into the copy a difference goes.
    // The run script requires the patch's own signal to have differed.
    `define INTERNAL(name, path) \
        if (original.path !== mutant.path) begin \
            internal[name]++; \
            if (internal[name] <= TRACE_LIMIT) \
                $display("lockstep: internal %s differs in cycle %0d: %h against %h", \
                         name, cycle, original.path, mutant.path); \
        end

    longint internal [string];

    initial begin
        internal["u_input_fir_update.delta_q_5"] = 0;
        internal["u_input_fir_update.gain"] = 0;
        internal["u_input_fir_update.scaled_error"] = 0;
        internal["u_input_fir_update.error_held"] = 0;
        internal["u_input_fir_update.h"] = 0;
        internal["u_gain_update.pair_weight_odd"] = 0;
        internal["u_gain_update.update_data"] = 0;
        internal["u_output_fir.g_lane[0].u_lane.lane_error_valid"] = 0;
        internal["u_output_fir.g_lane[1].u_lane.back_k1"] = 0;
        internal["u_adaptation_control.frozen"] = 0;
        internal["u_output_fir.g_lane[0].u_lane.update_k1"] = 0;
        internal["u_gain_table.readback_pending"] = 0;
        internal["u_gain_odd.b_read_data"] = 0;
    end

    always @(posedge clk) begin
        `INTERNAL("u_input_fir_update.delta_q_5", u_input_fir_update.delta_q_5)
        `INTERNAL("u_input_fir_update.gain", u_input_fir_update.gain_i)
        else `INTERNAL("u_input_fir_update.gain", u_input_fir_update.gain_q)
        `INTERNAL("u_input_fir_update.scaled_error", u_input_fir_update.scaled_error_i)
        else `INTERNAL("u_input_fir_update.scaled_error", u_input_fir_update.scaled_error_q)
        `INTERNAL("u_input_fir_update.error_held", u_input_fir_update.error_held_i)
        else `INTERNAL("u_input_fir_update.error_held", u_input_fir_update.error_held_q)
        `INTERNAL("u_input_fir_update.h", u_input_fir_update.h_i_bus)
        else `INTERNAL("u_input_fir_update.h", u_input_fir_update.h_q_bus)
        `INTERNAL("u_gain_update.pair_weight_odd", u_gain_update.pair_weight_odd)
        if (original.u_gain_update.update_write === 1'b1) begin
            `INTERNAL("u_gain_update.update_data", u_gain_update.update_data_even)
            else `INTERNAL("u_gain_update.update_data", u_gain_update.update_data_odd)
        end
        `INTERNAL("u_output_fir.g_lane[0].u_lane.lane_error_valid", u_output_fir.g_lane[0].u_lane.lane_error_valid)

        // compact block's survivors
        `INTERNAL("u_output_fir.g_lane[1].u_lane.back_k1", u_output_fir.g_lane[1].u_lane.back_k1)
        `INTERNAL("u_adaptation_control.frozen", u_adaptation_control.frozen)
        `INTERNAL("u_output_fir.g_lane[0].u_lane.update_k1", u_output_fir.g_lane[0].u_lane.update_k1)
        `INTERNAL("u_gain_table.readback_pending", u_gain_table.readback_pending)
        `INTERNAL("u_gain_odd.b_read_data", u_gain_odd.b_read_data)
    end

    // PORT COMPARISON
    // Sampled at the rising edge of clk, before either copy updates, so each
    // cycle's outputs are compared once they have settled.
    int port_differences = 0;

    `define COMPARE(port) \
        if (original_``port !== mutant_``port) begin \
            port_differences++; \
            $error("lockstep: port %s differs in cycle %0d (%0d after the last core reset release): original %h, mutant %h", \
                   `"port`", cycle, cycle - release_cycle, original_``port, mutant_``port); \
        end

    always @(posedge clk) begin
        if (!done) begin
            `COMPARE(out_valid)
            `COMPARE(out_i)
            `COMPARE(out_q)
            `COMPARE(s_axi_awready)
            `COMPARE(s_axi_wready)
            `COMPARE(s_axi_bvalid)
            `COMPARE(s_axi_bresp)
            `COMPARE(s_axi_arready)
            `COMPARE(s_axi_rvalid)
            `COMPARE(s_axi_rdata)
            `COMPARE(s_axi_rresp)
            `COMPARE(scan_out)
            if (port_differences > 0) begin
                done = 1'b1;
                summary();
                $fatal(1, "lockstep: FAIL, the copies differ at their ports in cycle %0d", cycle);
            end
        end
        cycle++;
    end

    // SUMMARY
    task automatic summary();
        $display("lockstep: seed %0d, %0d core cycles, %0d core resets, %0d AXI resets, %0d freezes, %0d output taps",
                 seed, cycle, core_resets, axi_resets, freezes, OUT_TAPS);
        $display("lockstep: %0d transmit samples, %0d anchors applied (closest %s cycles apart), %0d table writes, %0d frozen cycles",
                 tx_samples, anchors, anchors > 1 ? $sformatf("%0d", closest_anchors) : "no two",
                 table_writes, frozen_cycles);
        $display("lockstep: writes %0d OKAY, %0d SLVERR, %0d dropped; reads %0d OKAY, %0d SLVERR, %0d dropped",
                 writes_okay, writes_error, writes_dropped, reads_okay, reads_error, reads_dropped);
        foreach (internal[name])
            $display("lockstep: internal %s differs in %0d cycles", name, internal[name]);
    endtask

endmodule
