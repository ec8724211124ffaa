--- a/rtl/cfg_unit.sv
+++ b/rtl/cfg_unit.sv
@@ -186,15 +186,19 @@
     end
 
     // Drop counters stop at their maximum. Read data and engine replies
-    // share the upper half and can be dropped in the same cycle.
+    // share the upper half and can be dropped in the same cycle. A write
+    // clears both counters and keeps the drops of its own cycle.
     logic [16:0] reads_total;
 
     assign reads_total = {1'b0, reads_dropped} + {16'd0, read_dropped} + {16'd0, reply_dropped};
 
     always_ff @(posedge clk) begin
-        if (!rst_n || (register_write && (register_index == 3'd5))) begin
+        if (!rst_n) begin
             acks_dropped  <= 16'd0;
             reads_dropped <= 16'd0;
+        end else if (register_write && (register_index == 3'd5)) begin
+            acks_dropped  <= {15'd0, ack_dropped};
+            reads_dropped <= {14'd0, read_dropped && reply_dropped, read_dropped != reply_dropped};
         end else begin
             if (ack_dropped && (acks_dropped != 16'hFFFF)) begin
                 acks_dropped <= acks_dropped + 16'd1;
