Written by scripts/eco_patch.sh b7e8361 eco/status_clipped: the RTL change since commit b7e8361.

diff --git a/rtl/control_registers.v b/rtl/control_registers.v
index 123bd8b..b5c120c 100644
--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -42,6 +42,7 @@ module control_registers #(
     reg  [3:0] read_stage;              // bit k is high in cycle c + 2 + k
     reg [31:0] register_value;
     reg [15:0] clip_count;
+    reg        status_clipped;          // sticky, cleared with the count
 
     // ADDRESS DECODE
     wire config_space = (address[9:3] == 7'd0);
@@ -116,6 +117,19 @@ module control_registers #(
         end
     end
 
+    // CLIPPED FLAG
+    // Set by every sample that the count counts, also while the count holds
+    // at 0xFFFF, and cleared with the count.
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            status_clipped <= 1'b0;
+        end else if (clip_clear) begin
+            status_clipped <= clipped;
+        end else if (clipped) begin
+            status_clipped <= 1'b1;
+        end
+    end
+
     // READ SEQUENCE
     // The request is held for one bus clock period from cycle c + 1, so its
     // first core cycle starts the sequence and registers are taken in c + 2.
@@ -137,9 +151,9 @@ module control_registers #(
 
     always @(*) begin
         case (address[2:0])
-            3'd0: register_value = {16'h5EC1, 8'd2, TAP_COUNT};
+            3'd0: register_value = {16'h5EC1, 8'd3, TAP_COUNT};
             3'd1: register_value = {31'd0, freeze};
-            3'd2: register_value = {30'd0, frozen, init_done};
+            3'd2: register_value = {29'd0, status_clipped, frozen, init_done};
             3'd3: register_value = {24'd0, bulk_delay};
             3'd4: register_value = {12'd0, step_input, 4'd0, step_table, 4'd0, step_output};
             3'd5: register_value = {16'd0, clip_count};
