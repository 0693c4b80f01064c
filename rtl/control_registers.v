// Configuration, status and readback registers of the core clock domain.
module control_registers #(
    parameter OUT_TAPS = 16,
    parameter H_READ_LATENCY = 1,
    parameter W_READ_LATENCY = 1
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [9:0]  address,           // byte address 11:2
    input  wire [11:0] write_data,
    input  wire [19:16] write_data_high,  // bits 15:12 are reserved
    input  wire [2:0]  write_strobe,
    input  wire        write_commit,
    input  wire        read_request,
    output reg         write_error,
    output reg         read_error,
    output reg  [31:0] read_data,
    input  wire        init_done,
    input  wire        frozen,
    input  wire        clipped,
    output reg         freeze,
    output reg  [7:0]  bulk_delay,
    output wire [7:0]  next_bulk_delay,
    output wire [11:0] step,              // {SH, SG, SW}
    output wire [1:0]  h_read_index,
    input  wire [27:0] h_read_data,
    output wire [4:0]  w_read_index,
    input  wire [27:0] w_read_data,
    output wire        table_read_request,
    output wire [8:0]  table_read_index,
    input  wire [31:0] table_read_data,
    input  wire        table_read_done
);

    localparam [7:0] TAP_COUNT = OUT_TAPS;

    reg  [3:0] step_output;
    reg  [3:0] step_table;
    reg  [3:0] step_input;
    reg        write_commit_seen;
    reg        read_request_seen;
    reg  [3:0] read_stage;              // bit k is high in cycle c + 2 + k
    reg [31:0] register_value;
    reg [15:0] clip_count;
    reg        status_clipped;          // sticky, cleared with the count

    // ADDRESS DECODE
    wire config_space = (address[9:3] == 7'd0);
    wire select_control = config_space & (address[2:0] == 3'd1);
    wire select_delay = config_space & (address[2:0] == 3'd3);
    wire select_step = config_space & (address[2:0] == 3'd4);
    wire select_clip = config_space & (address[2:0] == 3'd5);
    wire select_register = config_space & (address[2:0] <= 3'd5);
    wire select_h = (address[9:2] == 8'h10);
    wire select_w = (address[9:5] == 5'b00100) & ({3'd0, address[4:0]} < TAP_COUNT);
    wire select_table = address[9];

    always @(posedge clk) begin
        write_error <= ~(select_control | select_delay | select_step | select_clip);
        read_error <= ~(select_register | select_h | select_w | select_table);
    end

    // WRITES
    // The commit stays high for a whole bus clock period, so only its first
    // core cycle writes.
    wire write_enable = write_commit & ~write_commit_seen;

    always @(posedge clk) begin
        if (!reset_n) begin
            write_commit_seen <= 1'b0;
        end else begin
            write_commit_seen <= write_commit;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            freeze <= 1'b0;
            step_output <= 4'd6;
            step_table <= 4'd0;
            step_input <= 4'd6;
        end else if (write_enable) begin
            if (select_control & write_strobe[0]) begin
                freeze <= write_data[0];
            end
            if (select_step & write_strobe[0]) begin
                step_output <= write_data[3:0];
            end
            if (select_step & write_strobe[1]) begin
                step_table <= write_data[11:8];
            end
            if (select_step & write_strobe[2]) begin
                step_input <= write_data_high;
            end
        end
    end

    assign step = {step_input, step_table, step_output};

    // BULK DELAY
    // The next value is an output, so that the bulk delay's read address can
    // be registered and still follow a write in the same cycle.
    wire delay_write = write_enable & select_delay & write_strobe[0];

    assign next_bulk_delay = !reset_n ? 8'd0 : (delay_write ? write_data[7:0] : bulk_delay);

    always @(posedge clk) begin
        bulk_delay <= next_bulk_delay;
    end

    // CLIP COUNT
    // Counts the cancelled samples that clipped, holding at 0xFFFF. A write
    // that strobes byte 0 or 1 clears it whatever its data, and a clipped
    // sample at the outputs in the write's cycle counts after the clear.
    wire clip_clear = write_enable & select_clip & (write_strobe[0] | write_strobe[1]);

    always @(posedge clk) begin
        if (!reset_n) begin
            clip_count <= 16'd0;
        end else if (clip_clear) begin
            clip_count <= {15'd0, clipped};
        end else if (clipped & ~&clip_count) begin
            clip_count <= clip_count + 16'd1;
        end
    end

    // CLIPPED FLAG
    // Set by every sample that the count counts, also while the count holds
    // at 0xFFFF, and cleared with the count.
    always @(posedge clk) begin
        if (!reset_n) begin
            status_clipped <= 1'b0;
        end else if (clip_clear) begin
            status_clipped <= clipped;
        end else if (clipped) begin
            status_clipped <= 1'b1;
        end
    end

    // READ SEQUENCE
    // The request is held for one bus clock period from cycle c + 1, so its
    // first core cycle starts the sequence and registers are taken in c + 2.
    wire read_start = read_request & ~read_request_seen;

    always @(posedge clk) begin
        if (!reset_n) begin
            read_request_seen <= 1'b0;
            read_stage <= 4'd0;
        end else begin
            read_request_seen <= read_request;
            read_stage <= {read_stage[2:0], read_start};
        end
    end

    // The table takes the request into a register and reads in the first
    // cycle from c + 2 with phase 0 or 2, so it must see it in c + 1.
    assign table_read_request = read_start & select_table;

    always @(*) begin
        case (address[2:0])
            3'd0: register_value = {16'h5EC1, 8'd3, TAP_COUNT};
            3'd1: register_value = {31'd0, freeze};
            3'd2: register_value = {29'd0, status_clipped, frozen, init_done};
            3'd3: register_value = {24'd0, bulk_delay};
            3'd4: register_value = {12'd0, step_input, 4'd0, step_table, 4'd0, step_output};
            3'd5: register_value = {16'd0, clip_count};
            default: register_value = 32'd0;
        endcase
    end

    // Unmapped addresses take the zero of the register path
    always @(posedge clk) begin
        if (read_stage[0] & ~(select_h | select_w | select_table)) begin
            read_data <= config_space ? register_value : 32'd0;
        end else if (read_stage[H_READ_LATENCY] & select_h) begin
            read_data <= {{2{h_read_data[27]}}, h_read_data[27:14], {2{h_read_data[13]}}, h_read_data[13:0]};
        end else if (read_stage[W_READ_LATENCY] & select_w) begin
            read_data <= {{2{w_read_data[27]}}, w_read_data[27:14], {2{w_read_data[13]}}, w_read_data[13:0]};
        end else if (table_read_done) begin
            read_data <= table_read_data;
        end
    end

    // READBACK INDICES
    assign h_read_index = address[1:0];
    assign w_read_index = address[4:0];
    assign table_read_index = address[8:0];

endmodule
