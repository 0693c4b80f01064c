`timescale 1ns / 1ps

module echo_canceller_tb;

    localparam int SLOT_DEPTH = 100000;
    localparam int OP_DEPTH = 400;
    localparam int REPORT_LIMIT = 12;
    localparam int WAIT_LIMIT = 2000;  // slots that a transfer may wait at one step

    // CLOCKS AND PORTS
    logic        clk;
    logic        s_axi_aclk;
    logic        rst_n;
    logic        tx_valid;
    logic [11:0] tx_i;
    logic [11:0] tx_q;
    logic        rx_valid;
    logic [11:0] rx_i;
    logic [11:0] rx_q;
    wire         out_valid;
    wire  [13:0] out_i;
    wire  [13:0] out_q;
    logic        s_axi_aresetn;
    logic        s_axi_awvalid;
    wire         s_axi_awready;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_wvalid;
    wire         s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    wire         s_axi_bvalid;
    logic        s_axi_bready;
    wire  [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    wire         s_axi_arready;
    logic [11:0] s_axi_araddr;
    wire         s_axi_rvalid;
    logic        s_axi_rready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

`ifdef LONG_SPAN
    echo_canceller_long dut (
`elsif COMPACT
    echo_canceller_compact dut (
`else
    echo_canceller dut (
`endif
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
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // CASE DATA
`ifdef LONG_SPAN
    localparam string CASE_FOLDER = "tests/cases/long/";
`else
    localparam string CASE_FOLDER = "tests/cases/";
`endif
    logic [95:0]  slot_data [0:SLOT_DEPTH];
    logic [255:0] op_data [0:OP_DEPTH];
    string        test_name;
    int           seed;
    int           slot_count;
    int           op_count;
    int           expected_tx_latency;
    int           expected_rx_latency;
    int           residual_limit_db;
    real          period_ns;

    function automatic logic [95:0] slot_word(int t);
        return slot_data[t + 1];
    endfunction

    // Op word fields
    function automatic int op_slot(int n);            return int'(op_data[n + 1][23:0]);    endfunction
    function automatic bit op_is_read(int n);         return op_data[n + 1][24];            endfunction
    function automatic logic [11:0] op_address(int n); return op_data[n + 1][36:25];        endfunction
    function automatic logic [31:0] op_wdata(int n);  return op_data[n + 1][68:37];         endfunction
    function automatic logic [3:0] op_strobe(int n);  return op_data[n + 1][72:69];         endfunction
    function automatic int op_handshake(int n);       return int'(op_data[n + 1][96:73]);   endfunction
    function automatic logic [1:0] op_response(int n); return op_data[n + 1][98:97];        endfunction
    function automatic logic [31:0] op_rdata(int n);  return op_data[n + 1][130:99];        endfunction
    function automatic logic [31:0] op_alt_rdata(int n); return op_data[n + 1][162:131];    endfunction
    function automatic logic [1:0] op_alt_response(int n); return op_data[n + 1][164:163];  endfunction
    function automatic bit op_tolerant(int n);        return op_data[n + 1][165];           endfunction
    function automatic int op_w_lag(int n);           return int'(op_data[n + 1][173:166]); endfunction
    function automatic int op_ready_lag(int n);       return int'(op_data[n + 1][181:174]); endfunction
    function automatic int op_abort_hold(int n);      return int'(op_data[n + 1][189:182]); endfunction
    function automatic bit op_after_write(int n);     return op_data[n + 1][190];           endfunction
    function automatic bit op_unchecked(int n);       return op_data[n + 1][191];           endfunction
    function automatic bit op_b_timing(int n);        return op_data[n + 1][192];           endfunction
    function automatic bit op_alt(int n);             return op_data[n + 1][193];           endfunction
    function automatic bit op_linked(int n);          return op_data[n + 1][194];           endfunction
    function automatic int op_link(int n);            return int'(op_data[n + 1][206:195]); endfunction

    // ERRORS
    int error_count;
    int stream_errors;
    bit finished;

    // The rest of the time step still runs after $finish in some
    // simulators, so every verdict goes through here and is printed once.
    task automatic conclude(bit pass);
        if (finished)
            return;
        finished = 1'b1;
        if (pass)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    function automatic void fail(string message);
        error_count++;
        if (error_count - stream_errors <= REPORT_LIMIT)
            $display("MISMATCH %s", message);
    endfunction

    function automatic void fail_stream(string message);
        error_count++;
        stream_errors++;
        if (stream_errors <= REPORT_LIMIT)
            $display("MISMATCH %s", message);
    endfunction

    // CLOCK GENERATION
    // Both clocks toggle in one process, so every s_axi_aclk rising edge is
    // a clk rising edge of the same time step.
    initial begin
        clk = 1'b0;
        s_axi_aclk = 1'b0;
        period_ns = 6.667;
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            s_axi_aclk = ~s_axi_aclk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // STATE
    int  slot;
    int  last_release;        // latest slot in which rst_n rose
    int  core_start;          // slot of cycle 0 of the current core epoch
    int  axi_low_edges;       // s_axi_aclk edges that sampled s_axi_aresetn low

    int  handshake_edge [0:OP_DEPTH];
    bit  op_done [0:OP_DEPTH];

    // Write master
    int  write_next;
    int  write_op;
    int  write_state;         // 0 idle, 1 presenting, 2 awaiting response
    int  write_since;
    int  write_w_lag;
    int  write_hold;
    int  write_ready_wait;
    int  write_last_response;
    bit  write_handshake;
    bit  write_response_seen;
    logic [1:0] write_held_resp;

    // Read master
    int  read_next;
    int  read_op;
    int  read_state;
    int  read_since;
    int  read_hold;
    int  read_ready_wait;
    bit  read_handshake;
    bit  read_response_seen;
    logic [1:0]  read_held_resp;
    logic [31:0] read_held_data;

    // Outcomes of transfers that a reset may cut
    int     cut_by_reset;
    int     accepted_after_reset;

    // Figures
    longint window_slots;
    longint window_samples;
    real    early_power;
    real    late_power;
    longint early_count;
    longint late_count;
    int     tx_mark;
    int     rx_mark;
    int     tx_latency;
    int     rx_latency;

    function automatic string where_slot(int t);
        if (t >= core_start)
            return $sformatf("slot %0d (core cycle %0d)", t, t - core_start);
        return $sformatf("slot %0d (core in reset)", t);
    endfunction

    function automatic string op_text(int n);
        string kind;
        kind = "write";
        if (op_is_read(n))
            kind = "read";
        return $sformatf("%s %03x (transfer %0d, presented in slot %0d)", kind, op_address(n), n, op_slot(n));
    endfunction

    // STREAM CHECK
    task automatic check_stream(int t);
        logic [95:0] word;
        logic        expected_valid;
        logic [13:0] expected_i;
        logic [13:0] expected_q;
        real         power;
        word = slot_word(t);
        expected_valid = word[92];
        expected_i = word[91:78];
        expected_q = word[77:64];
        if (word[52] && (out_valid !== expected_valid || out_i !== expected_i || out_q !== expected_q))
            fail_stream($sformatf("%s: out_valid %b out_i %0d out_q %0d, expected %b %0d %0d",
                           where_slot(t), out_valid, $signed(out_i), $signed(out_q),
                           expected_valid, $signed(expected_i), $signed(expected_q)));

        power = real'($signed(out_i)) ** 2 + real'($signed(out_q)) ** 2;
        if (word[55]) begin
            window_slots++;
            if (out_valid === 1'b1)
                window_samples++;
        end
        if (word[58] && out_valid === 1'b1) begin
            early_power += power;
            early_count++;
        end
        if (word[59] && out_valid === 1'b1) begin
            late_power += power;
            late_count++;
        end

        if (word[56])
            tx_mark = t;
        if (word[57])
            rx_mark = t;
        if (tx_mark >= 0 && tx_latency < 0 && t > tx_mark && (out_i !== 14'd0 || out_q !== 14'd0))
            tx_latency = t - tx_mark - 1;
        if (rx_mark >= 0 && rx_latency < 0 && t > rx_mark && out_valid === 1'b1)
            rx_latency = t - rx_mark;
    endtask

    // STREAM AND RESET DRIVE
    task automatic drive_stream(int t);
        logic [95:0] word;
        word = slot_word(t);
        rx_q = word[11:0];
        rx_i = word[23:12];
        rx_valid = word[24];
        tx_q = word[36:25];
        tx_i = word[48:37];
        tx_valid = word[49];
        // In scan mode rst_n bypasses the synchronizer.
        if (t > 0 && word[50] && !slot_word(t - 1)[50]) begin
            last_release = t;
            core_start = word[60] ? t : t + 3;
        end
        rst_n = word[50];
        scan_mode = word[60];
        if (t % 2 == 0)
            s_axi_aresetn = word[51];
    endtask

    // RESPONSE CHECK
    function automatic void check_response(int n, logic [1:0] resp, logic [31:0] data);
        int  first;
        bit  use_alt;
        logic [1:0]  expected_resp;
        logic [31:0] expected_data;
        string note;
        if (op_unchecked(n))
            return;
        // The alternative applies when the transfer, or the one it is linked
        // to, was presented before a core reset and accepted after it.
        first = op_linked(n) ? op_link(n) : n;
        use_alt = op_alt(n) && last_release > op_slot(first) && handshake_edge[first] > last_release;
        expected_resp = use_alt ? op_alt_response(n) : op_response(n);
        expected_data = use_alt ? op_alt_rdata(n) : op_rdata(n);
        if (use_alt)
            accepted_after_reset++;
        if (op_tolerant(n) && !use_alt && resp == 2'b10 && (!op_is_read(n) || data == 32'd0)) begin
            cut_by_reset++;
            return;
        end
        note = "";
        if (use_alt)
            note = " (accepted after the core reset)";
        if (resp !== expected_resp || (op_is_read(n) && data !== expected_data))
            fail($sformatf("%s: response %0d data %08x, expected %0d %08x%s",
                           op_text(n), resp, data, expected_resp, expected_data, note));
    endfunction

    // WRITE MASTER
    // Drives only just after an s_axi_aclk edge, in even slots.
    task automatic write_master(int t);
        bit in_reset;
        in_reset = !s_axi_aresetn;
        if (write_state != 0 && in_reset) begin
            write_hold++;
            if (write_hold > op_abort_hold(write_op)) begin
                if (op_abort_hold(write_op) == 0 && !op_unchecked(write_op))
                    fail($sformatf("%s: cut by an AXI reset in slot %0d", op_text(write_op), t));
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                s_axi_bready = 1'b1;
                op_done[write_op] = 1'b1;
                write_state = 0;
            end
        end

        if (write_state == 1 && write_handshake) begin
            handshake_edge[write_op] = t;
            if (op_handshake(write_op) != 0 && t != op_handshake(write_op))
                fail($sformatf("%s: handshake at edge %0d, expected %0d",
                               op_text(write_op), t, op_handshake(write_op)));
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            write_state = 2;
            write_since = t;
            write_ready_wait = op_ready_lag(write_op);
            write_response_seen = 1'b0;
            write_handshake = 1'b0;
        end else if (write_state == 1 && !s_axi_wvalid && !in_reset) begin
            if (write_w_lag > 0)
                write_w_lag--;
            if (write_w_lag == 0)
                s_axi_wvalid = 1'b1;
        end

        if (write_state == 2) begin
            if (write_handshake) begin
                check_response(write_op, write_held_resp, 32'd0);
                op_done[write_op] = 1'b1;
                write_last_response = t;
                write_state = 0;
            end else if (write_response_seen && write_ready_wait > 0) begin
                write_ready_wait--;
            end
            s_axi_bready = write_state == 2 ? write_ready_wait == 0 : 1'b1;
        end

        if (write_state != 0 && t - write_since > WAIT_LIMIT) begin
            fail($sformatf("%s: no handshake or response after %0d slots", op_text(write_op), WAIT_LIMIT));
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            op_done[write_op] = 1'b1;
            write_state = 0;
        end

        while (write_state == 0 && write_next < op_count && op_is_read(write_next))
            write_next++;
        if (write_state == 0 && write_next < op_count && op_slot(write_next) <= t &&
            (!in_reset || op_abort_hold(write_next) > 0)) begin
            write_op = write_next;
            write_next++;
            write_state = 1;
            write_since = t;
            write_hold = 0;
            write_w_lag = op_w_lag(write_op);
            s_axi_awvalid = 1'b1;
            s_axi_awaddr = op_address(write_op);
            s_axi_wvalid = write_w_lag == 0;
            s_axi_wdata = op_wdata(write_op);
            s_axi_wstrb = op_strobe(write_op);
            s_axi_bready = op_ready_lag(write_op) == 0;
        end
        write_handshake = 1'b0;
    endtask

    // READ MASTER
    task automatic read_master(int t);
        bit in_reset;
        in_reset = !s_axi_aresetn;
        if (read_state != 0 && in_reset) begin
            read_hold++;
            if (read_hold > op_abort_hold(read_op)) begin
                if (op_abort_hold(read_op) == 0 && !op_unchecked(read_op))
                    fail($sformatf("%s: cut by an AXI reset in slot %0d", op_text(read_op), t));
                s_axi_arvalid = 1'b0;
                s_axi_rready = 1'b1;
                op_done[read_op] = 1'b1;
                read_state = 0;
            end
        end

        if (read_state == 1 && read_handshake) begin
            handshake_edge[read_op] = t;
            if (op_handshake(read_op) != 0 && t != op_handshake(read_op))
                fail($sformatf("%s: handshake at edge %0d, expected %0d",
                               op_text(read_op), t, op_handshake(read_op)));
            if (op_after_write(read_op) && (write_last_response < op_slot(read_op) || write_last_response >= t))
                fail($sformatf("%s: accepted in slot %0d before the write presented with it had its response",
                               op_text(read_op), t));
            s_axi_arvalid = 1'b0;
            read_state = 2;
            read_since = t;
            read_ready_wait = op_ready_lag(read_op);
            read_response_seen = 1'b0;
            read_handshake = 1'b0;
        end

        if (read_state == 2) begin
            if (read_handshake) begin
                check_response(read_op, read_held_resp, read_held_data);
                op_done[read_op] = 1'b1;
                read_state = 0;
            end else if (read_response_seen && read_ready_wait > 0) begin
                read_ready_wait--;
            end
            s_axi_rready = read_state == 2 ? read_ready_wait == 0 : 1'b1;
        end

        if (read_state != 0 && t - read_since > WAIT_LIMIT) begin
            fail($sformatf("%s: no handshake or response after %0d slots", op_text(read_op), WAIT_LIMIT));
            s_axi_arvalid = 1'b0;
            op_done[read_op] = 1'b1;
            read_state = 0;
        end

        while (read_state == 0 && read_next < op_count && !op_is_read(read_next))
            read_next++;
        if (read_state == 0 && read_next < op_count && op_slot(read_next) <= t &&
            (!in_reset || op_abort_hold(read_next) > 0)) begin
            read_op = read_next;
            read_next++;
            read_state = 1;
            read_since = t;
            read_hold = 0;
            s_axi_arvalid = 1'b1;
            s_axi_araddr = op_address(read_op);
            s_axi_rready = op_ready_lag(read_op) == 0;
        end
        read_handshake = 1'b0;
    endtask

    // HANDSHAKE SAMPLING
    // Called in odd slots, for the s_axi_aclk edge that ends the next slot.
    task automatic sample_axi(int t);
        logic [95:0] word;
        bit   checking;
        int   edge_index;
        word = slot_word(t);
        edge_index = t + 1;
        checking = word[53] && s_axi_aresetn;

        if (word[53] && axi_low_edges >= 3 &&
            (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_bvalid !== 1'b0 ||
             s_axi_arready !== 1'b0 || s_axi_rvalid !== 1'b0 || s_axi_bresp !== 2'b00 ||
             s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'd0))
            fail($sformatf("slot %0d: AXI outputs still high %0d edges into s_axi_aresetn",
                           t, axi_low_edges));
        if (word[53] && axi_low_edges >= 1 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0))
            fail($sformatf("slot %0d: s_axi_bvalid %b s_axi_rvalid %b after %0d edges of s_axi_aresetn low",
                           t, s_axi_bvalid, s_axi_rvalid, axi_low_edges));
        axi_low_edges = s_axi_aresetn ? 0 : axi_low_edges + 1;

        if (checking) begin
            if ((s_axi_awvalid && s_axi_awready) !== (s_axi_wvalid && s_axi_wready))
                fail($sformatf("edge %0d: write address and data accepted apart (awvalid %b awready %b wvalid %b wready %b)",
                               edge_index, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready));
            if (slot_data[edge_index + 1][54] &&
                ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready)))
                fail($sformatf("edge %0d: transfer accepted while a reset or memory_init must hold it off",
                               edge_index));
            if (s_axi_bvalid === 1'b1 && write_state != 2)
                fail($sformatf("edge %0d: s_axi_bvalid with no write outstanding", edge_index));
            if (s_axi_rvalid === 1'b1 && read_state != 2)
                fail($sformatf("edge %0d: s_axi_rvalid with no read outstanding", edge_index));
        end

        write_handshake = 1'b0;
        if (write_state == 1)
            write_handshake = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
        if (write_state == 2 && s_axi_bvalid === 1'b1 && s_axi_aresetn) begin
            if (!write_response_seen) begin
                write_response_seen = 1'b1;
                write_held_resp = s_axi_bresp;
                if (op_b_timing(write_op) && t - 1 != handshake_edge[write_op] + 6)
                    fail($sformatf("%s: s_axi_bvalid rose at edge %0d, expected %0d",
                                   op_text(write_op), t - 1, handshake_edge[write_op] + 6));
            end else if (s_axi_bresp !== write_held_resp) begin
                fail($sformatf("%s: s_axi_bresp changed while s_axi_bvalid was held", op_text(write_op)));
            end
            write_handshake = s_axi_bready;
        end else if (write_state == 2 && write_response_seen && s_axi_aresetn && checking) begin
            fail($sformatf("%s: s_axi_bvalid fell before its handshake", op_text(write_op)));
        end

        read_handshake = 1'b0;
        if (read_state == 1)
            read_handshake = s_axi_arvalid && s_axi_arready;
        if (read_state == 2 && s_axi_rvalid === 1'b1 && s_axi_aresetn) begin
            if (!read_response_seen) begin
                read_response_seen = 1'b1;
                read_held_resp = s_axi_rresp;
                read_held_data = s_axi_rdata;
                if (!op_tolerant(read_op) && !op_unchecked(read_op) && t - 1 > handshake_edge[read_op] + 8)
                    fail($sformatf("%s: s_axi_rvalid rose at edge %0d, more than four edges after the handshake at %0d",
                                   op_text(read_op), t - 1, handshake_edge[read_op]));
            end else if (s_axi_rresp !== read_held_resp || s_axi_rdata !== read_held_data) begin
                fail($sformatf("%s: read response changed while s_axi_rvalid was held", op_text(read_op)));
            end
            read_handshake = s_axi_rready;
        end else if (read_state == 2 && read_response_seen && s_axi_aresetn && checking) begin
            fail($sformatf("%s: s_axi_rvalid fell before its handshake", op_text(read_op)));
        end
    endtask

    // WATCHDOG
    // Each case sets its own deadline when it starts.
    realtime deadline;

    initial begin
        deadline = 0;
        #1;
        forever begin
            #(1000 * period_ns);
            if (deadline > 0 && $realtime > deadline) begin
                $display("MISMATCH watchdog: simulation did not finish the %0d slots of case %s",
                         slot_count, test_name);
                conclude(1'b0);
            end
        end
    end

    // MAIN
    // A second case named by +then= runs after the first in the same run,
    // from a reset of its own, and the run passes only if both do.
    initial begin
        string first_name;
        string next_name;
        bit    pass;
        bit    next_pass;
        finished = 1'b0;
        seed = 0;
        first_name = "workload";
        void'($value$plusargs("test=%s", first_name));
        void'($value$plusargs("seed=%d", seed));
        if (seed != 0)
            first_name = $sformatf("%s_%0d", first_name, seed);
        run_case(first_name, pass);
        if ($value$plusargs("then=%s", next_name)) begin
            run_case(next_name, next_pass);
            pass &= next_pass;
        end
        conclude(pass);
    end

    task automatic run_case(string name, output bit pass);
        real reduction_db;
        int  pending;

        pass = 1'b0;
        error_count = 0;
        stream_errors = 0;
        slot_count = 0;
        op_count = 0;
        test_name = name;

        for (int t = 0; t <= SLOT_DEPTH; t++)
            slot_data[t] = '0;
        for (int n = 0; n <= OP_DEPTH; n++)
            op_data[n] = '0;
        $readmemh({CASE_FOLDER, test_name, ".cyc"}, slot_data);
        $readmemh({CASE_FOLDER, test_name, ".axi"}, op_data);
        if (slot_data[0][95:64] != 32'h5EC1CA5E || op_data[0][255:224] != 32'h5EC1A71E) begin
            $display("MISMATCH case files for %s are missing or damaged", test_name);
            return;
        end
        slot_count = int'(slot_data[0][63:40]);
        op_count = int'(op_data[0][23:0]);
        expected_tx_latency = int'(slot_data[0][23:16]);
        expected_rx_latency = int'(slot_data[0][15:8]);
        residual_limit_db = int'(slot_data[0][7:0]);
        if (slot_count > SLOT_DEPTH || op_count > OP_DEPTH || slot_count < 16) begin
            $display("MISMATCH case %s does not fit the bench (%0d slots, %0d transfers)",
                     test_name, slot_count, op_count);
            return;
        end
        $display("case %s: %0d slots, %0d transfers, clk period %0.3f ns",
                 test_name, slot_count, op_count, period_ns);
        deadline = $realtime + (slot_count + 1000) * period_ns * 2.0;

        // Quiet start
        for (int n = 0; n <= OP_DEPTH; n++) begin
            handshake_edge[n] = 0;
            op_done[n] = 1'b0;
        end
        last_release = -1;
        core_start = 1 << 30;
        axi_low_edges = 0;
        write_next = 0;
        write_op = 0;
        write_state = 0;
        write_since = 0;
        write_w_lag = 0;
        write_hold = 0;
        write_ready_wait = 0;
        write_last_response = -1;
        write_handshake = 1'b0;
        write_response_seen = 1'b0;
        write_held_resp = 2'b00;
        read_next = 0;
        read_op = 0;
        read_state = 0;
        read_since = 0;
        read_hold = 0;
        read_ready_wait = 0;
        read_handshake = 1'b0;
        read_response_seen = 1'b0;
        read_held_resp = 2'b00;
        read_held_data = 32'd0;
        cut_by_reset = 0;
        accepted_after_reset = 0;
        window_slots = 0;
        window_samples = 0;
        early_power = 0.0;
        late_power = 0.0;
        early_count = 0;
        late_count = 0;
        tx_mark = -1;
        rx_mark = -1;
        tx_latency = -1;
        rx_latency = -1;

        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'd0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'd0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_bready = 1'b1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'd0;
        s_axi_rready = 1'b1;
        s_axi_aresetn = slot_word(0)[51];
        drive_stream(0);

        // Slot loop
        for (slot = 0; slot < slot_count; slot++) begin
            @(negedge clk);
            check_stream(slot);
            drive_stream(slot);
            if (slot % 2 == 1) begin
                sample_axi(slot);
            end else begin
                write_master(slot);
                read_master(slot);
            end
        end

        // Summary
        pending = 0;
        for (int n = 0; n < op_count; n++)
            if (!op_done[n]) begin
                pending++;
                if (pending <= 4)
                    fail($sformatf("%s: not completed by the end of the case", op_text(n)));
            end

        if (cut_by_reset + accepted_after_reset > 0)
            $display("transfers answered SLVERR by a core reset %0d, accepted after one %0d",
                     cut_by_reset, accepted_after_reset);
        if (window_slots > 0)
            $display("FIGURE samples_per_cycle %0.4f", real'(window_samples) / real'(window_slots));
        if (early_count > 0 && late_count > 0) begin
            reduction_db = 10.0 * $log10((early_power / early_count) / (late_power / late_count + 1.0e-9));
            $display("FIGURE residual_reduction_db %0.1f", reduction_db);
            if (reduction_db < residual_limit_db)
                fail($sformatf("residual power fell by %0.1f dB, less than %0d dB", reduction_db, residual_limit_db));
        end
        if (expected_tx_latency > 0) begin
            $display("FIGURE tx_latency_cycles %0d", tx_latency);
            if (tx_latency != expected_tx_latency)
                fail($sformatf("transmit latency %0d cycles, expected %0d", tx_latency, expected_tx_latency));
        end
        if (expected_rx_latency > 0) begin
            $display("FIGURE rx_latency_cycles %0d", rx_latency);
            if (rx_latency != expected_rx_latency)
                fail($sformatf("receive latency %0d cycles, expected %0d", rx_latency, expected_rx_latency));
        end

        if (error_count != 0)
            $display("%0d mismatches in case %s, %0d of them at out_*", error_count, test_name, stream_errors);
        pass = error_count == 0;
    endtask

endmodule
