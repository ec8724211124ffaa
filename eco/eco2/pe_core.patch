--- a/rtl/pe_core.sv
+++ b/rtl/pe_core.sv
@@ -72,6 +72,7 @@
     // pipeline control
     logic        fetching;
     logic        start_accept;
+    logic        start_pending;
     logic        mem_hold;
     logic        ex_stall;
     logic        ex_hold;
@@ -683,9 +684,25 @@
     assign ex_hold      = mem_hold || ex_stall;
     assign id_stall     = ex_hold || load_use;
     assign flush_id     = redirect || halt_kill || imem_double || dmem_kill;
-    assign start_accept = start && !running;
+    assign start_accept = (start || (start_pending && !stop)) && !running;
     assign running      = fetching || id_valid || replay || ex_valid || mem_valid;
 
+    // A start written while the engine is stopping (fetching already low,
+    // the pipeline still draining) is kept until running falls and is then
+    // taken at the START_PC of that cycle. A stop or the accepted start
+    // clears it, so the last CONTROL write decides. A start written to an
+    // engine that runs normally is not kept, so a later HALT or fatal stop
+    // is never undone.
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            start_pending <= 1'b0;
+        end else if (stop || start_accept) begin
+            start_pending <= 1'b0;
+        end else if (start && running && !fetching) begin
+            start_pending <= 1'b1;
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             fetching   <= 1'b0;
