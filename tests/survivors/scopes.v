// Units of the block wired as in echo_canceller, with the cycle counter that sequences them.

// INPUT FIR UPDATE
module fir_update_scope (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire [3:0]  step_input,
    input  wire [15:0] delta_i,
    input  wire [15:0] delta_q,
    input  wire        delta_apply,
    input  wire [31:0] pair_even,
    input  wire [31:0] pair_odd,
    input  wire [5:0]  pair_weight_even,
    input  wire [5:0]  pair_weight_odd,
    input  wire [23:0] xd_history,
    input  wire [1:0]  h_read_index,
    output wire [55:0] h_i_bus,
    output wire [55:0] h_q_bus,
    output wire [27:0] h_read_data
);

    wire [1:0] phase;
    wire [7:0] period_count;

    sequencer u_sequencer (
        .clk(clk),
        .rst_n(rst_n),
        .delta_apply(delta_apply),
        .phase(phase),
        .period_count(period_count)
    );

    input_fir_update u_input_fir_update (
        .clk(clk),
        .reset_n(rst_n),
        .scan_mode(scan_mode),
        .period_count(period_count),
        .step_input(step_input),
        .delta_i(delta_i),
        .delta_q(delta_q),
        .delta_apply(delta_apply),
        .pair_even(pair_even),
        .pair_odd(pair_odd),
        .pair_weight_even(pair_weight_even),
        .pair_weight_odd(pair_weight_odd),
        .xd_history(xd_history),
        .h_i_bus(h_i_bus),
        .h_q_bus(h_q_bus),
        .h_read_index(h_read_index),
        .h_read_data(h_read_data)
    );

endmodule

// TABLE AND INPUT FIR UPDATE
// The pair weights pass between the two units only, so they are no output.
module table_update_scope (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire [3:0]  step_table,
    input  wire [3:0]  step_input,
    input  wire [15:0] delta_i,
    input  wire [15:0] delta_q,
    input  wire        delta_apply,
    input  wire [29:0] u_history,
    input  wire [13:0] magnitude_history,
    input  wire [31:0] pair_even,
    input  wire [31:0] pair_odd,
    input  wire [23:0] xd_history,
    input  wire [1:0]  h_read_index,
    output wire        update_read,
    output wire        update_write,
    output wire        update_write_even,
    output wire [7:0]  update_address_even,
    output wire [7:0]  update_address_odd,
    output wire [31:0] update_data_even,
    output wire [31:0] update_data_odd,
    output wire [55:0] h_i_bus,
    output wire [55:0] h_q_bus,
    output wire [27:0] h_read_data
);

    wire [1:0] phase;
    wire [7:0] period_count;
    wire [5:0] pair_weight_even;
    wire [5:0] pair_weight_odd;

    sequencer u_sequencer (
        .clk(clk),
        .rst_n(rst_n),
        .delta_apply(delta_apply),
        .phase(phase),
        .period_count(period_count)
    );

    gain_update u_gain_update (
        .clk(clk),
        .reset_n(rst_n),
        .scan_mode(scan_mode),
        .period_count(period_count),
        .step_table(step_table),
        .delta_i(delta_i),
        .delta_q(delta_q),
        .delta_apply(delta_apply),
        .u_history(u_history),
        .magnitude_history(magnitude_history),
        .update_read(update_read),
        .update_write(update_write),
        .update_write_even(update_write_even),
        .update_address_even(update_address_even),
        .update_address_odd(update_address_odd),
        .update_data_even(update_data_even),
        .update_data_odd(update_data_odd),
        .pair_even(pair_even),
        .pair_odd(pair_odd),
        .pair_weight_even(pair_weight_even),
        .pair_weight_odd(pair_weight_odd)
    );

    input_fir_update u_input_fir_update (
        .clk(clk),
        .reset_n(rst_n),
        .scan_mode(scan_mode),
        .period_count(period_count),
        .step_input(step_input),
        .delta_i(delta_i),
        .delta_q(delta_q),
        .delta_apply(delta_apply),
        .pair_even(pair_even),
        .pair_odd(pair_odd),
        .pair_weight_even(pair_weight_even),
        .pair_weight_odd(pair_weight_odd),
        .xd_history(xd_history),
        .h_i_bus(h_i_bus),
        .h_q_bus(h_q_bus),
        .h_read_index(h_read_index),
        .h_read_data(h_read_data)
    );

endmodule

// OUTPUT FIR
module output_fir_scope (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        freeze,
    input  wire [3:0]  step_output,
    input  wire [15:0] v_i,
    input  wire [15:0] v_q,
    input  wire [15:0] anchor_i,
    input  wire [15:0] anchor_q,
    input  wire [13:0] error_i,
    input  wire [13:0] error_q,
    input  wire        error_valid,
    input  wire [4:0]  w_read_index,
    output wire [34:0] estimate_i,
    output wire [34:0] estimate_q,
    output wire [15:0] delta_i,
    output wire [15:0] delta_q,
    output wire        delta_apply,
    output wire [27:0] w_read_data,
    output wire [1:0]  phase
);

    wire       init_active;
    wire       init_done;
    wire [7:0] cycle_address;
    wire [7:0] period_count;
    wire       freeze_sample;
    wire       frozen;
    wire [3:0] step_output_held;
    wire [3:0] unused_step_table;
    wire [3:0] unused_step_input;

    always @* begin
        if ($initstate) begin
            assume (!rst_n);
        end
    end

    memory_init u_memory_init (
        .clk(clk),
        .reset_n(rst_n),
        .init_active(init_active),
        .init_done(init_done),
        .cycle_address(cycle_address),
        .phase(phase),
        .period_count(period_count)
    );

    adaptation_control u_adaptation_control (
        .clk(clk),
        .reset_n(rst_n),
        .phase(phase),
        .freeze(freeze),
        .step({8'd0, step_output}),
        .freeze_sample(freeze_sample),
        .frozen(frozen),
        .step_output(step_output_held),
        .step_table(unused_step_table),
        .step_input(unused_step_input)
    );

    output_fir u_output_fir (
        .clk(clk),
        .reset_n(rst_n),
        .scan_mode(scan_mode),
        .init_done(init_done),
        .phase(phase),
        .freeze_sample(freeze_sample),
        .step_output(step_output_held),
        .v_i(v_i),
        .v_q(v_q),
        .anchor_i(anchor_i),
        .anchor_q(anchor_q),
        .error_i(error_i),
        .error_q(error_q),
        .error_valid(error_valid),
        .estimate_i(estimate_i),
        .estimate_q(estimate_q),
        .delta_i(delta_i),
        .delta_q(delta_q),
        .delta_apply(delta_apply),
        .w_read_index(w_read_index),
        .w_read_data(w_read_data)
    );

endmodule

// CYCLE COUNTER AND ANCHOR TIMING
// The output FIR raises delta_apply only in cycles of phase 2, which
// delta_apply_check proves. The proof starts with a core reset.
module sequencer (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       delta_apply,
    output wire [1:0] phase,
    output wire [7:0] period_count
);

    wire       init_active;
    wire       init_done;
    wire [7:0] cycle_address;

    memory_init u_memory_init (
        .clk(clk),
        .reset_n(rst_n),
        .init_active(init_active),
        .init_done(init_done),
        .cycle_address(cycle_address),
        .phase(phase),
        .period_count(period_count)
    );

    always @* begin
        if ($initstate) begin
            assume (!rst_n);
        end else if (delta_apply) begin
            assume (phase == 2'd2);
        end
    end

endmodule

// ANCHOR TIMING OF THE OUTPUT FIR
module delta_apply_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        freeze,
    input  wire [3:0]  step_output,
    input  wire [15:0] v_i,
    input  wire [15:0] v_q,
    input  wire [15:0] anchor_i,
    input  wire [15:0] anchor_q,
    input  wire [13:0] error_i,
    input  wire [13:0] error_q,
    input  wire        error_valid,
    input  wire [4:0]  w_read_index
);

    wire [34:0] estimate_i;
    wire [34:0] estimate_q;
    wire [15:0] delta_i;
    wire [15:0] delta_q;
    wire        delta_apply;
    wire [27:0] w_read_data;
    wire [1:0]  phase;

    output_fir_scope u_scope (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .freeze(freeze),
        .step_output(step_output),
        .v_i(v_i),
        .v_q(v_q),
        .anchor_i(anchor_i),
        .anchor_q(anchor_q),
        .error_i(error_i),
        .error_q(error_q),
        .error_valid(error_valid),
        .w_read_index(w_read_index),
        .estimate_i(estimate_i),
        .estimate_q(estimate_q),
        .delta_i(delta_i),
        .delta_q(delta_q),
        .delta_apply(delta_apply),
        .w_read_data(w_read_data),
        .phase(phase)
    );

    always @* begin
        if (!$initstate && delta_apply) begin
            assert (phase == 2'd2);
        end
    end

endmodule
