`timescale 1ns / 1ps

module sram_collision_tb;

    localparam int DISTANCE = 37;        // the xd line's read offset at 8 taps
    localparam int MEET_ADDRESS = 12;
    localparam int IDLE_CYCLES = 12;     // past the models' eight to arm
    localparam int STREAM_CYCLES = 192;
    localparam int MODELS = 2;           // 0: 64x32, 1: 64x22
    localparam string MODEL_NAME [MODELS] = '{"64x32", "64x22"};
    localparam logic [31:0] MODEL_MASK [MODELS] = '{32'hffff_ffff, 32'h003f_ffff};

    logic clk = 1'b0;

    always #5 clk = ~clk;

    // PORTS
    logic        a_enable [MODELS];
    logic        a_write [MODELS];
    logic [5:0]  a_address [MODELS];
    logic [31:0] a_data [MODELS];
    logic        a_delay [MODELS];
    logic        b_enable [MODELS];
    logic        b_write [MODELS];
    logic [5:0]  b_address [MODELS];
    logic [31:0] b_data [MODELS];
    logic        b_delay [MODELS];
    wire  [31:0] a_read [MODELS];
    wire  [31:0] b_read [MODELS];

    wire [21:0] narrow_a_read;
    wire [21:0] narrow_b_read;

    assign a_read[1] = {10'd0, narrow_a_read};
    assign b_read[1] = {10'd0, narrow_b_read};

    RM_IHPSG13_2P_64x32_c2 u_wide (
        .A_CLK(clk),
        .A_MEN(a_enable[0]),
        .A_WEN(a_enable[0] & a_write[0]),
        .A_REN(a_enable[0] & ~a_write[0]),
        .A_ADDR(a_address[0]),
        .A_DIN(a_data[0]),
        .A_DLY(a_delay[0]),
        .A_DOUT(a_read[0]),
        .B_CLK(clk),
        .B_MEN(b_enable[0]),
        .B_WEN(b_enable[0] & b_write[0]),
        .B_REN(b_enable[0] & ~b_write[0]),
        .B_ADDR(b_address[0]),
        .B_DIN(b_data[0]),
        .B_DLY(b_delay[0]),
        .B_DOUT(b_read[0])
    );

    RM_IHPSG13_2P_64x22_c2 u_narrow (
        .A_CLK(clk),
        .A_MEN(a_enable[1]),
        .A_WEN(a_enable[1] & a_write[1]),
        .A_REN(a_enable[1] & ~a_write[1]),
        .A_ADDR(a_address[1]),
        .A_DIN(a_data[1][21:0]),
        .A_DLY(a_delay[1]),
        .A_DOUT(narrow_a_read),
        .B_CLK(clk),
        .B_MEN(b_enable[1]),
        .B_WEN(b_enable[1] & b_write[1]),
        .B_REN(b_enable[1] & ~b_write[1]),
        .B_ADDR(b_address[1]),
        .B_DIN(b_data[1][21:0]),
        .B_DLY(b_delay[1]),
        .B_DOUT(narrow_b_read)
    );

    // CHECKS
    int          failures = 0;
    int          reads_checked = 0;
    logic [31:0] stored [MODELS][64];
    string       meet;

    function automatic logic [31:0] word(input int step);
        return 32'h5a3c_0000 ^ {16'd0, step[7:0], ~step[7:0]};
    endfunction

    function automatic bit planted(input int model);
        return (meet == "wide" && model == 0) || (meet == "narrow" && model == 1);
    endfunction

    task automatic idle();
        for (int model = 0; model < MODELS; model++) begin
            a_enable[model] = 1'b0;
            b_enable[model] = 1'b0;
            a_write[model] = 1'b0;
            b_write[model] = 1'b0;
            a_delay[model] = 1'b1;
            b_delay[model] = 1'b1;
        end
    endtask

    task automatic write_a(input int model, input int address, input logic [31:0] data);
        a_enable[model] = 1'b1;
        a_write[model] = 1'b1;
        a_address[model] = address[5:0];
        a_data[model] = data;
        stored[model][address[5:0]] = data;
    endtask

    task automatic read_b(input int model, input int address);
        b_enable[model] = 1'b1;
        b_write[model] = 1'b0;
        b_address[model] = address[5:0];
    endtask

    // Ends one access cycle and leaves the ports idle for the next.
    task automatic step();
        @(posedge clk);
        #1;
        idle();
    endtask

    task automatic expect_b(input int model, input logic [31:0] expected, input string what);
        logic [31:0] masked;
        masked = expected & MODEL_MASK[model];
        reads_checked++;
        if (b_read[model] !== masked) begin
            failures++;
            $display("MISMATCH %s %s: read %h, expected %h at %0t", MODEL_NAME[model], what, b_read[model], masked, $time);
        end
    endtask

    // SEQUENCE
    // +meet=none runs the traffic alone, early meets both models before the
    // check is armed, wide meets the 64x32 and narrow the 64x22 after it, and
    // delay drops A_DLY on the 64x32 and B_DLY on the 64x22 once each.
    initial begin
        logic [31:0] old_word [MODELS];

        if (!$value$plusargs("meet=%s", meet)) meet = "none";
        idle();
        for (int model = 0; model < MODELS; model++) begin
            a_address[model] = '0;
            b_address[model] = '0;
            a_data[model] = '0;
            b_data[model] = '0;
        end
        @(negedge clk);

        // MEETING BEFORE ARMING
        if (meet == "early") begin
            step();
            for (int model = 0; model < MODELS; model++) begin
                write_a(model, MEET_ADDRESS, word(0));
                read_b(model, MEET_ADDRESS);
            end
            step();
        end
        repeat (IDLE_CYCLES) step();

        // FILL
        for (int address = 0; address < 64; address++) begin
            for (int model = 0; model < MODELS; model++) write_a(model, address, word(address));
            if (meet == "delay" && address == 5) a_delay[0] = 1'b0;
            step();
        end

        // WRITE AND READ AT THE LINE'S DISTANCE
        for (int cycle = 64; cycle < 64 + STREAM_CYCLES; cycle++) begin
            logic [31:0] expected [MODELS];
            for (int model = 0; model < MODELS; model++) begin
                expected[model] = stored[model][(cycle - DISTANCE) % 64];
                write_a(model, cycle % 64, word(cycle));
                read_b(model, cycle - DISTANCE);
            end
            if (meet == "delay" && cycle == 100) b_delay[1] = 1'b0;
            step();
            for (int model = 0; model < MODELS; model++) expect_b(model, expected[model], "stream read");
        end

        // PLANTED MEETING
        // The met model returns the old word inverted and stores the new one
        // inverted. A model that is not met reads the next address instead.
        for (int model = 0; model < MODELS; model++) begin
            old_word[model] = planted(model) ? stored[model][MEET_ADDRESS] : stored[model][MEET_ADDRESS + 1];
            write_a(model, MEET_ADDRESS, ~stored[model][MEET_ADDRESS]);
            read_b(model, planted(model) ? MEET_ADDRESS : MEET_ADDRESS + 1);
        end
        step();
        for (int model = 0; model < MODELS; model++) begin
            expect_b(model, planted(model) ? ~old_word[model] : old_word[model], "read at the planted cycle");
            read_b(model, MEET_ADDRESS);
        end
        step();
        for (int model = 0; model < MODELS; model++) begin
            logic [31:0] written;
            written = stored[model][MEET_ADDRESS];
            expect_b(model, planted(model) ? ~written : written, "word written at the planted cycle");
        end
        repeat (2) step();

        if (failures == 0 && reads_checked > 0)
            $display("sram_collision %s: PASS, %0d reads checked", meet, reads_checked);
        else
            $display("sram_collision %s: FAIL, %0d of %0d reads wrong", meet, failures, reads_checked);
        $finish;
    end

    // WATCHDOG
    initial begin
        #100000;
        $display("sram_collision %s: FAIL, watchdog", meet);
        $finish;
    end

endmodule
