--- a/rtl/ni_rx.sv
+++ b/rtl/ni_rx.sv
@@ -248,14 +248,18 @@
     // ========================================================================
     // Partial packet drop
     // ========================================================================
-    // Rows of a packet cut by a link drop go straight back to their pool.
+    // Rows of a packet cut by a link drop go straight back to their pool. A
+    // header row whose first data flit finds the pool empty goes back too, so
+    // that a sender overrunning its credits loses no row or credit for good.
     logic header_held;
     logic data_held;
+    logic data_refused;
 
-    assign header_held = in_packet && !packet_drop;
-    assign data_held   = header_held && (packet_count != 2'd0);
+    assign header_held  = in_packet && !packet_drop;
+    assign data_held    = header_held && (packet_count != 2'd0);
+    assign data_refused = flit_valid && data_first && !row_ok;
 
-    assign free_valid = {link_fall && data_held, link_fall && header_held};
+    assign free_valid = {link_fall && data_held, header_held && (link_fall || data_refused)};
     assign free_row   = {packet_drow, packet_hrow};
 
     // ========================================================================
