// Programmable delay of 0 to 255 transmit samples in one SRAM.
module bulk_delay (
    input  wire        clk,
    input  wire [7:0]  cycle_address,
    input  wire [7:0]  next_cycle_address,
    input  wire        next_init_active,
    input  wire [7:0]  next_delay,
    input  wire [11:0] x_i,
    input  wire [11:0] x_q,
    output wire [11:0] xd_i,
    output wire [11:0] xd_q,

    output wire [7:0]  sram_a_address,
    output wire [23:0] sram_a_write_data,
    output wire        sram_b_enable,
    output wire [7:0]  sram_b_address,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] sram_b_read_data
    // verilator lint_on UNUSEDSIGNAL
);

    wire [23:0] sample;
    reg  [7:0]  read_address;
    reg         read_enable;
    reg  [23:0] held_sample;
    reg  [23:0] held_sample_late;
    reg         bypass;
    reg         bypass_late;
    reg  [23:0] read_sample;

    // WRITE PORT
    // The transmit port register holds zero until memory_init is done, so the
    // SRAM is zeroed with no gate on its data pins.
    assign sample = {x_q, x_i};

    assign sram_a_address = cycle_address;
    assign sram_a_write_data = sample;

    // READ PORT
    // At zero delay the read address equals the write address, which the
    // macro cannot resolve, so the read is dropped and the sample is taken
    // from the bypass registers instead. Address and enable are registered
    // from the next cycle's count and delay: the macro's pins are then driven
    // straight from flops, and a DELAY write still acts in the same cycle.
    always @(posedge clk) begin
        read_address <= next_cycle_address - next_delay;
        read_enable <= !next_init_active && (next_delay != 8'd0);
    end

    assign sram_b_enable = read_enable;
    assign sram_b_address = read_address;

    // BYPASS
    always @(posedge clk) begin
        held_sample <= sample;
        held_sample_late <= held_sample;
        bypass <= !read_enable;
        bypass_late <= bypass;
    end

    // READ DATA
    always @(posedge clk) begin
        read_sample <= sram_b_read_data[23:0];
    end

    assign xd_i = bypass_late ? held_sample_late[11:0] : read_sample[11:0];
    assign xd_q = bypass_late ? held_sample_late[23:12] : read_sample[23:12];

endmodule
