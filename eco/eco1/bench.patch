--- a/tb/ccpe_tb.sv
+++ b/tb/ccpe_tb.sv
@@ -2345,10 +2345,213 @@
         end
         free_rows(reads);
         wait_credits();
+        events_overrun();
         monitor_clean("events");
     endtask
 
     // ------------------------------------------------------------------------
+    // Router overrunning its receive credits
+    // ------------------------------------------------------------------------
+    // The spin ends some 350 cycles after the last overrunning packet
+    localparam int OVERRUN_SPIN = 150;
+
+    // packets whose event must come: marker to channel and data bit
+    logic [2:0]   overrun_expect [logic [31:0]];
+
+    function automatic logic [4:0] overrun_kind(int channel, logic data);
+        case (channel)
+            0:       return data ? PUTM : GETS;
+            1:       return data ? FWD_GETM : FWD_GETS;
+            default: return data ? DATA_S : WB_ACK;
+        endcase
+    endfunction
+
+    // Data flits look like header-only packets of the channel with markers of
+    // their own, so a data flit taken for a header gives an unexpected event.
+    task automatic overrun_packet(input int channel, input logic data, input logic [31:0] marker,
+                                  input bit announced);
+        logic [127:0]      head;
+        logic [3:0][127:0] body;
+        logic [31:0]       look;
+        head = make_header(overrun_kind(channel, data), data, 1'b0, NODE, BENCH, BENCH, '0, epoch,
+                           '0, '0, '0, '0);
+        head[127:64] = {~marker, marker};
+        for (int k = 0; k < 4; k++) begin
+            look = marker | 32'h8000 | k;
+            body[k] = make_header(overrun_kind(channel, 1'b0), 1'b0, 1'b0, NODE, BENCH, BENCH, '0, epoch,
+                                  '0, '0, '0, '0);
+            body[k][127:64] = {~look, look};
+        end
+        router.send(channel[1:0], head, body);
+        if (announced) begin
+            overrun_expect[marker] = {channel[1:0], data};
+        end
+    endtask
+
+    // every receive pool filled within credits to one free row
+    task automatic overrun_fill(input logic [31:0] series);
+        for (int c = 0; c < 3; c++) begin
+            int rows;
+            rows = router.rx_credits[c] - 1;
+            for (int n = 0; n < rows / 2; n++) begin
+                overrun_packet(c, 1'b1, series + (c << 16) + n, 1'b1);
+            end
+            if (rows % 2 != 0) begin
+                overrun_packet(c, 1'b0, series + (c << 16) + rows / 2, 1'b1);
+            end
+        end
+    endtask
+
+    task automatic overrun_events(input string what);
+        note_t note;
+        int    count;
+        count = overrun_expect.size();
+        for (int i = 0; i < count; i++) begin
+            next_note(note, 1000);
+            if (note == '0) begin
+                break;
+            end
+            if (note.event_word[31:28] != 4'b1000 || !overrun_expect.exists(note.extra)) begin
+                fail($sformatf("%s: unexpected event %h marker %h", what, note.event_word, note.extra));
+            end else begin
+                if ({note.event_word[27:26], note.event_word[11]} != overrun_expect[note.extra]) begin
+                    fail($sformatf("%s: event %h for marker %h, expected channel %0d data %0d", what,
+                                   note.event_word, note.extra, overrun_expect[note.extra][2:1],
+                                   overrun_expect[note.extra][0]));
+                end
+                overrun_expect.delete(note.extra);
+            end
+        end
+        foreach (overrun_expect[marker]) begin
+            fail($sformatf("%s: no event for marker %h on channel %0d", what, marker,
+                           overrun_expect[marker][2:1]));
+        end
+        overrun_expect.delete();
+        no_note(100, what);
+    endtask
+
+    task automatic overrun_bounce();
+        router.peer_enable = 1'b0;
+        tick(10);
+        router.peer_enable = 1'b1;
+        wait_links();
+        wait_credits();
+    endtask
+
+    task automatic events_overrun();
+        words_t       result;
+        args_t        args;
+        logic [31:0]  spin;
+        longint       returned_base [3];
+        longint       asked_base [3];
+        longint       instant_base [3];
+        longint       released [3];
+        longint       instant [3];
+        longint       owed [3];
+        int           waited;
+
+        // every row free when the link comes up
+        router.peer_enable = 1'b0;
+        tick(10);
+        for (int c = 0; c < 3; c++) begin
+            returned_base[c] = router.rx_credits_returned[c];
+            asked_base[c] = router.rx_rows_asked[c];
+            instant_base[c] = router.rx_instant[c];
+        end
+        router.peer_enable = 1'b1;
+        wait_links();
+        wait_credits();
+
+        // pools filled to one free row while the engine spins
+        args = '0;
+        args[0] = OVERRUN_SPIN;
+        command_send(OP_SPIN, args, spin);
+        tick(60);
+        overrun_fill(32'hE600_0000);
+        wait_router_idle();
+        cfg_expect(CFG_STATUS, 64'h1, 64'h1, "engine running while the router overruns");
+        send_ack(TXN_ENTRIES - 1, epoch - 4'd1, 6'd24);
+        wait_router_idle();
+
+        // A data packet is refused its data row. The next header follows its
+        // last data flit at once and must get the released row, the only free
+        // one. The pool is then empty for a header, a data packet and another
+        // header. A row released for the refused data packet would take the
+        // last header and overwrite a packet that waits for the engine.
+        for (int c = 0; c < 3; c++) begin
+            router.overran.delete();
+            router.overrun[c] = 5;
+            overrun_packet(c, 1'b1, 32'hE600_0100 + (c << 16), 1'b0);
+            overrun_packet(c, 1'b0, 32'hE600_0101 + (c << 16), 1'b1);
+            overrun_packet(c, 1'b0, 32'hE600_0102 + (c << 16), 1'b0);
+            overrun_packet(c, 1'b1, 32'hE600_0103 + (c << 16), 1'b0);
+            overrun_packet(c, 1'b0, 32'hE600_0104 + (c << 16), 1'b0);
+            wait_router_idle();
+            if (router.overrun[c] != 0 || router.overran.size() != 5) begin
+                fail($sformatf("channel %0d: %0d of 5 packets sent beyond credits", c, router.overran.size()));
+                router.overrun[c] = 0;
+            end else if (router.overran[1].cycle != router.overran[0].cycle + 1) begin
+                fail($sformatf("channel %0d: header taken %0d cycles after the refused packet", c,
+                               router.overran[1].cycle - router.overran[0].cycle));
+            end
+        end
+        command_wait(spin, result);
+        overrun_events("overrun");
+
+        // Credits since link-up: the rows free then, the rows released since
+        // (those of every packet sent within credits and one header row each
+        // of the refused packet and of the header after it) and the packets
+        // that take no row.
+        for (int c = 0; c < 3; c++) begin
+            released[c] = router.rx_rows_asked[c] - asked_base[c] + 2;
+            instant[c] = router.rx_instant[c] - instant_base[c];
+            owed[c] = POOL_SIZE[c] + released[c] + instant[c];
+        end
+        waited = 0;
+        while (waited < 200 && (router.rx_credits_returned[0] - returned_base[0] < owed[0] ||
+                                router.rx_credits_returned[1] - returned_base[1] < owed[1] ||
+                                router.rx_credits_returned[2] - returned_base[2] < owed[2])) begin
+            tick();
+            waited++;
+        end
+        tick(20);
+        for (int c = 0; c < 3; c++) begin
+            if (router.rx_credits_returned[c] - returned_base[c] != owed[c]) begin
+                fail($sformatf("channel %0d: %0d credits since link-up, not %0d free + %0d released + %0d at once",
+                               c, router.rx_credits_returned[c] - returned_base[c], POOL_SIZE[c], released[c],
+                               instant[c]));
+            end
+        end
+        overrun_bounce();
+
+        // A data packet refused its data row in the last cycle of the link
+        command_send(OP_SPIN, args, spin);
+        tick(60);
+        overrun_fill(32'hE700_0000);
+        wait_router_idle();
+        for (int c = 0; c < 3; c++) begin
+            router.overrun[c] = 1;
+            router.cut_after = 1;
+            overrun_packet(c, 1'b1, 32'hE700_0100 + (c << 16), 1'b0);
+            for (waited = 0; waited < 100 && router.peer_enable; waited++) begin
+                tick();
+            end
+            if (router.peer_enable) begin
+                fail($sformatf("channel %0d: the overrunning packet never reached its first data flit", c));
+                router.overrun[c] = 0;
+                router.cut_after = -1;
+                router.peer_enable = 1'b0;
+            end
+            tick(10);
+            router.peer_enable = 1'b1;
+            wait_credits(1, 1, 1, 100);
+        end
+        command_wait(spin, result);
+        overrun_events("overrun cut by a link drop");
+        overrun_bounce();
+    endtask
+
+    // ------------------------------------------------------------------------
     // Random start and random traffic (R6)
     // ------------------------------------------------------------------------
     task automatic test_random();
--- a/tb/router_model.sv
+++ b/tb/router_model.sv
@@ -30,6 +30,8 @@
     bit          peer_enable = 1'b0;
     bit          garbage = 1'b0;
     int          stall_after = -1;
+    int          overrun [3] = '{0, 0, 0};
+    int          cut_after = -1;
     int          accept_limit = -1;
     int          burst_target = 0;
     logic [31:0] seed = 32'h0000_0001;
@@ -61,6 +63,9 @@
     int          packets_received [3];
     int          block_credits [3];
     int          pending_credits [3];
+    longint      rx_rows_asked [3];
+    longint      rx_instant [3];
+    packet_t     overran [$];
 
     logic        link;
     assign link = net_link_up && net_peer_up;
@@ -72,6 +77,7 @@
     bit          sending;
     int          flit_index;
     int          next_channel;
+    bit          current_overrun;
     logic [31:0] random_state;
 
     function automatic void fail(string message);
@@ -120,6 +126,7 @@
     always @(posedge clk) begin
         logic [31:0] r;
         bit          moved;
+        bit          cut;
         cycle <= cycle + 1;
         if (cycle == 0) begin
             random_state = seed ^ 32'h5bd1_e995;
@@ -144,6 +151,7 @@
 
         // flit accepted at this edge
         moved = net_rx_valid && net_rx_ready && link;
+        cut = 1'b0;
         if (net_rx_valid && measure_rx) begin
             rx_offered_cycles++;
         end
@@ -153,9 +161,21 @@
             if (flit_index == current.length) begin
                 sending = 1'b0;
                 packets_sent[current.channel]++;
+                if (current_overrun) begin
+                    current.cycle = cycle;
+                    overran.push_back(current);
+                end
                 if (verbose) begin
                     $display("router cycle %0d: sent channel %0d %h", cycle, current.channel, current.flits[0]);
                 end
+            end else if (flit_index == cut_after + 1) begin
+                // The peer drops the link at the edge that takes this flit,
+                // so the block sees the flit in the last cycle of the link.
+                sending = 1'b0;
+                cut = 1'b1;
+                cut_after = -1;
+                peer_enable = 1'b0;
+                net_peer_up <= 1'b0;
             end
         end
 
@@ -168,7 +188,7 @@
         end
 
         // next packet: the oldest of the first channel in turn that has credits
-        if (!sending && link) begin
+        if (!sending && link && !cut) begin
             for (int k = 0; k < 3; k++) begin
                 int c;
                 int first;
@@ -180,11 +200,21 @@
                     end
                 end
                 if (!sending && first >= 0) begin
-                    int need;
+                    int         need;
+                    logic [4:0] kind;
                     need = to_send[first].flits[0][5] ? 2 : 1;
-                    if (rx_credits[c] >= need) begin
+                    kind = to_send[first].flits[0][4:0];
+                    if (rx_credits[c] >= need || overrun[c] > 0) begin
                         current = to_send[first];
                         to_send.delete(first);
+                        current_overrun = rx_credits[c] < need;
+                        if (current_overrun) begin
+                            overrun[c]--;
+                        end else if (kind == ACK || kind == CFG_WR || kind == CFG_RD) begin
+                            rx_instant[c]++;
+                        end else begin
+                            rx_rows_asked[c] += need;
+                        end
                         rx_credits[c] -= need;
                         sending = 1'b1;
                         flit_index = 0;
