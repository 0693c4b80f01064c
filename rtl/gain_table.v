// Gain table banks with forward reads, update port, initialization and readback.
module gain_table (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        init_active,
    input  wire [7:0]  cycle_address,
    input  wire [1:0]  phase,

    input  wire [13:0] magnitude,
    output wire [31:0] entry_even,
    output wire [31:0] entry_odd,
    output reg  [5:0]  entry_weight_even,
    output reg  [5:0]  entry_weight_odd,

    input  wire        update_read,
    input  wire        update_write,
    input  wire        update_write_even,
    input  wire [7:0]  update_address_even,
    input  wire [7:0]  update_address_odd,
    input  wire [31:0] update_data_even,
    input  wire [31:0] update_data_odd,
    output wire [31:0] pair_even,
    output wire [31:0] pair_odd,

    input  wire        table_read_request,
    input  wire [8:0]  table_read_index,
    output wire [31:0] table_read_data,
    output reg         table_read_done,

    output wire        even_a_enable,
    output wire [7:0]  even_a_address,
    input  wire [31:0] even_a_read_data,
    output wire        even_b_enable,
    output wire        even_b_write,
    output wire [7:0]  even_b_address,
    output wire [31:0] even_b_write_data,
    input  wire [31:0] even_b_read_data,
    output wire        odd_a_enable,
    output wire [7:0]  odd_a_address,
    input  wire [31:0] odd_a_read_data,
    output wire        odd_b_enable,
    output wire        odd_b_write,
    output wire [7:0]  odd_b_address,
    output wire [31:0] odd_b_write_data,
    input  wire [31:0] odd_b_read_data
);

    localparam [31:0] UNITY = 32'h0000_4000;

    // FORWARD READ ON PORT A
    // Port A only reads, so its write and data pins are tied at the SRAM.

    wire [7:0] forward_address_even = magnitude[13:6] + {7'd0, magnitude[5]};
    wire [7:0] forward_address_odd = magnitude[13:6];

    wire even_hit = update_write & update_write_even & (update_address_even == forward_address_even);
    wire odd_hit = update_write & (update_address_odd == forward_address_odd);

    assign even_a_enable = ~init_active & ~even_hit;
    assign even_a_address = forward_address_even;

    assign odd_a_enable = ~init_active & ~odd_hit;
    assign odd_a_address = forward_address_odd;

    // Bypass source
    // The last update write stays in a register until the forward read that
    // met it leaves the pins two cycles later. During initialization it holds
    // zero, which stands in for the reads that are not issued.
    reg [31:0] written_even;
    reg [31:0] written_odd;

    always @(posedge clk) begin
        if (init_active) begin
            written_even <= 32'd0;
            written_odd <= 32'd0;
        end else if (update_write) begin
            written_even <= update_data_even;
            written_odd <= update_data_odd;
        end
    end

    reg even_bypass_early;
    reg odd_bypass_early;
    reg even_bypass;
    reg odd_bypass;

    always @(posedge clk) begin
        if (!reset_n) begin
            even_bypass_early <= 1'b1;
            odd_bypass_early <= 1'b1;
            even_bypass <= 1'b1;
            odd_bypass <= 1'b1;
        end else begin
            even_bypass_early <= init_active | even_hit;
            odd_bypass_early <= init_active | odd_hit;
            even_bypass <= even_bypass_early;
            odd_bypass <= odd_bypass_early;
        end
    end

    // Read registers at the pins
    reg [31:0] forward_even;
    reg [31:0] forward_odd;

    always @(posedge clk) begin
        forward_even <= even_a_read_data;
        forward_odd <= odd_a_read_data;
    end

    assign entry_even = even_bypass ? written_even : forward_even;
    assign entry_odd = odd_bypass ? written_odd : forward_odd;

    // Interpolation weights
    // g = (Gk * (32 - fe) + Gk1 * fe + 16) >> 5 is formed on the banks, so
    // the weights are swapped here and no multiplexer follows the read.
    wire       top_entry = &magnitude[13:5];
    wire [4:0] fraction = top_entry ? 5'd0 : magnitude[4:0];
    wire [5:0] weight_low = 6'd32 - {1'b0, fraction};
    wire [5:0] weight_high = {1'b0, fraction};

    reg [5:0] weight_even_early;
    reg [5:0] weight_odd_early;

    always @(posedge clk) begin
        weight_even_early <= magnitude[5] ? weight_high : weight_low;
        weight_odd_early <= magnitude[5] ? weight_low : weight_high;
        entry_weight_even <= weight_even_early;
        entry_weight_odd <= weight_odd_early;
    end

    // READBACK REQUEST

    reg readback_pending;
    reg readback_issued;

    wire readback_read = readback_pending & (phase == 2'd0 || phase == 2'd2);

    always @(posedge clk) begin
        if (!reset_n) begin
            readback_pending <= 1'b0;
            readback_issued <= 1'b0;
            table_read_done <= 1'b0;
        end else begin
            readback_pending <= table_read_request | (readback_pending & ~readback_read);
            readback_issued <= readback_read;
            table_read_done <= readback_issued;
        end
    end

    // PORT B

    wire readback_even = readback_read & ~table_read_index[0];
    wire readback_odd = readback_read & table_read_index[0];

    assign even_b_enable = init_active | update_read | (update_write & update_write_even) | readback_even;
    assign even_b_write = init_active | update_write;
    assign odd_b_enable = init_active | update_read | update_write | readback_odd;
    assign odd_b_write = init_active | update_write;

    assign even_b_address = init_active ? cycle_address : (readback_read ? table_read_index[8:1] : update_address_even);
    assign odd_b_address = init_active ? cycle_address : (readback_read ? table_read_index[8:1] : update_address_odd);

    assign even_b_write_data = init_active ? UNITY : update_data_even;
    assign odd_b_write_data = init_active ? UNITY : update_data_odd;

    // Read registers at the pins, shared by update and readback
    reg [31:0] port_b_even;
    reg [31:0] port_b_odd;

    always @(posedge clk) begin
        port_b_even <= even_b_read_data;
        port_b_odd <= odd_b_read_data;
    end

    assign pair_even = port_b_even;
    assign pair_odd = port_b_odd;

    assign table_read_data = table_read_index[0] ? port_b_odd : port_b_even;

endmodule
