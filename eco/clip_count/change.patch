Written by scripts/eco_patch.sh 8f63921 eco/clip_count: the RTL change since commit 8f63921.

diff --git a/rtl/canceller_output.v b/rtl/canceller_output.v
index 7053af0..9881b5e 100644
--- a/rtl/canceller_output.v
+++ b/rtl/canceller_output.v
@@ -11,7 +11,8 @@ module canceller_output (
     output reg         out_valid,
     output reg  [13:0] out_i,
     output reg  [13:0] out_q,
-    output reg         error_valid
+    output reg         error_valid,
+    output wire        clipped           // the sample now at out_i, out_q clipped
 );
 
     // RECEIVE PORT
@@ -56,18 +57,31 @@ module canceller_output (
     wire [13:0] result_q = init_done ? cancelled_q : {receive_q, 2'b00};
 
     // OUTPUT REGISTERS
+    reg clipped_i;
+    reg clipped_q;
+
     always @(posedge clk) begin
         if (!reset_n) begin
             out_valid <= 1'b0;
             out_i <= 14'd0;
             out_q <= 14'd0;
             error_valid <= 1'b0;
+            clipped_i <= 1'b0;
+            clipped_q <= 1'b0;
         end else begin
             out_valid <= receive_valid;
             out_i <= result_i;
             out_q <= result_q;
             error_valid <= receive_valid & init_done;
+            clipped_i <= ~fits_i;
+            clipped_q <= ~fits_q;
         end
     end
 
+    // I and Q are flagged apart, and the valid and initialization terms come
+    // from error_valid, so that each flop behind a subtraction waits on
+    // nothing from afar. Samples before the end of memory initialization are
+    // not cancelled and never count as clipped.
+    assign clipped = (clipped_i | clipped_q) & error_valid;
+
 endmodule
diff --git a/rtl/control_registers.v b/rtl/control_registers.v
index 693b018..123bd8b 100644
--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -18,6 +18,7 @@ module control_registers #(
     output reg  [31:0] read_data,
     input  wire        init_done,
     input  wire        frozen,
+    input  wire        clipped,
     output reg         freeze,
     output reg  [7:0]  bulk_delay,
     output wire [11:0] step,              // {SH, SG, SW}
@@ -40,19 +41,21 @@ module control_registers #(
     reg        read_request_seen;
     reg  [3:0] read_stage;              // bit k is high in cycle c + 2 + k
     reg [31:0] register_value;
+    reg [15:0] clip_count;
 
     // ADDRESS DECODE
     wire config_space = (address[9:3] == 7'd0);
     wire select_control = config_space & (address[2:0] == 3'd1);
     wire select_delay = config_space & (address[2:0] == 3'd3);
     wire select_step = config_space & (address[2:0] == 3'd4);
-    wire select_register = config_space & (address[2:0] <= 3'd4);
+    wire select_clip = config_space & (address[2:0] == 3'd5);
+    wire select_register = config_space & (address[2:0] <= 3'd5);
     wire select_h = (address[9:2] == 8'h10);
     wire select_w = (address[9:5] == 5'b00100) & ({3'd0, address[4:0]} < TAP_COUNT);
     wire select_table = address[9];
 
     always @(posedge clk) begin
-        write_error <= ~(select_control | select_delay | select_step);
+        write_error <= ~(select_control | select_delay | select_step | select_clip);
         read_error <= ~(select_register | select_h | select_w | select_table);
     end
 
@@ -97,6 +100,22 @@ module control_registers #(
 
     assign step = {step_input, step_table, step_output};
 
+    // CLIP COUNT
+    // Counts the cancelled samples that clipped, holding at 0xFFFF. A write
+    // that strobes byte 0 or 1 clears it whatever its data, and a clipped
+    // sample at the outputs in the write's cycle counts after the clear.
+    wire clip_clear = write_enable & select_clip & (write_strobe[0] | write_strobe[1]);
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            clip_count <= 16'd0;
+        end else if (clip_clear) begin
+            clip_count <= {15'd0, clipped};
+        end else if (clipped & ~&clip_count) begin
+            clip_count <= clip_count + 16'd1;
+        end
+    end
+
     // READ SEQUENCE
     // The request is held for one bus clock period from cycle c + 1, so its
     // first core cycle starts the sequence and registers are taken in c + 2.
@@ -118,11 +137,12 @@ module control_registers #(
 
     always @(*) begin
         case (address[2:0])
-            3'd0: register_value = {16'h5EC1, 8'd1, TAP_COUNT};
+            3'd0: register_value = {16'h5EC1, 8'd2, TAP_COUNT};
             3'd1: register_value = {31'd0, freeze};
             3'd2: register_value = {30'd0, frozen, init_done};
             3'd3: register_value = {24'd0, bulk_delay};
             3'd4: register_value = {12'd0, step_input, 4'd0, step_table, 4'd0, step_output};
+            3'd5: register_value = {16'd0, clip_count};
             default: register_value = 32'd0;
         endcase
     end
diff --git a/rtl/echo_canceller.v b/rtl/echo_canceller.v
index 58157da..f9991f6 100644
--- a/rtl/echo_canceller.v
+++ b/rtl/echo_canceller.v
@@ -144,6 +144,7 @@ module echo_canceller #(
     wire [8:0]  table_read_index;
     wire [31:0] table_read_data;
     wire        table_read_done;
+    wire        output_clipped;     // the output sample clipped
 
     // W passes a lane register and the output FIR's own, H one register
     control_registers #(
@@ -163,6 +164,7 @@ module echo_canceller #(
         .read_data(bus_read_data),
         .init_done(init_done),
         .frozen(frozen),
+        .clipped(output_clipped),
         .freeze(freeze),
         .bulk_delay(bulk_delay),
         .step(step),
@@ -579,7 +581,8 @@ module echo_canceller #(
         .out_valid(out_valid),
         .out_i(out_i),
         .out_q(out_q),
-        .error_valid(error_valid)
+        .error_valid(error_valid),
+        .clipped(output_clipped)
     );
 
     // REGRESSOR HISTORY
