diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 73ec641..d1b4c3c 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -224,7 +224,9 @@ module register_file #(
     logic [15:0] drop_count;
     logic        dropped;
 
-    // A register write wins over an event in the same cycle.
+    // A clearing write of a counter wins over an event in the same cycle,
+    // and DROPPED's set wins over a clearing write at the same edge, as for
+    // the clipping bits, so that a new drop is never hidden.
     always_ff @(posedge clock or negedge reset_n) begin
         if (!reset_n) begin
             abort_count <= '0;
@@ -244,14 +246,17 @@ module register_file #(
                 drop_count <= drop_count + 16'd1;
             end
 
-            if (write_perform && held_address == STATUS_ADDRESS && held_wdata[15]) begin
-                dropped <= 1'b0;
-            end else if (drop_event) begin
+            if (drop_event) begin
                 dropped <= 1'b1;
+            end else if (write_perform && held_address == STATUS_ADDRESS && held_wdata[15]) begin
+                dropped <= 1'b0;
             end
 
+            // A taken FIR2_LENGTH write (not while armed) is a pulse-parameter
+            // write whatever value it holds: the bank is laid out for L2.
             pulse_write <= write_perform
-                         && (held_address == PULSE_PERIOD_ADDRESS || held_address == PULSE_DUTY_ADDRESS);
+                         && (held_address == PULSE_PERIOD_ADDRESS || held_address == PULSE_DUTY_ADDRESS
+                             || (held_address == FIR2_LENGTH_ADDRESS && !arm));
         end
     end
 
