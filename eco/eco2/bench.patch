--- a/tb/ccpe_tb.sv
+++ b/tb/ccpe_tb.sv
@@ -1196,6 +1196,193 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // CONTROL writes while the engine drains
+    // ------------------------------------------------------------------------
+    // Two small programs beside the monitor: the mark program counts its
+    // starts in data memory and enters the monitor, the burst program repeats
+    // a transmit command. With the router's transmit side held, the burst
+    // program's command waits in MEM and the engine cannot drain.
+    localparam int          MARK_WORD     = 1984;
+    localparam int          BURST_WORD    = 1992;
+    localparam logic [11:0] MARK_COUNT    = 12'h0F0;
+    localparam int          CONTROL_SWEEP = 8;
+
+    int marks;
+    int burst_row;
+
+    function automatic logic [31:0] rv_lui(int rd, logic [19:0] upper);
+        return {upper, 5'(rd), 7'h37};
+    endfunction
+
+    function automatic logic [31:0] rv_addi(int rd, int rs1, logic [11:0] value);
+        return {value, 5'(rs1), 3'b000, 5'(rd), 7'h13};
+    endfunction
+
+    function automatic logic [31:0] rv_lw(int rd, int rs1, logic [11:0] offset);
+        return {offset, 5'(rs1), 3'b010, 5'(rd), 7'h03};
+    endfunction
+
+    function automatic logic [31:0] rv_sw(int rs2, int rs1, logic [11:0] offset);
+        return {offset[11:5], 5'(rs2), 5'(rs1), 3'b010, offset[4:0], 7'h23};
+    endfunction
+
+    function automatic logic [31:0] rv_jal(int rd, int offset);
+        logic [20:0] value;
+        value = offset[20:0];
+        return {value[20], value[10:1], value[11], value[19:12], 5'(rd), 7'h6F};
+    endfunction
+
+    function automatic logic [31:0] rv_jalr(int rd, int rs1, logic [11:0] offset);
+        return {offset, 5'(rs1), 3'b000, 5'(rd), 7'h67};
+    endfunction
+
+    task automatic program_word(input int word, input logic [31:0] value);
+        cfg_write(CFG_IMEM + 4 * word, {32'h0, value});
+    endtask
+
+    // with the monitor running
+    task automatic control_programs();
+        logic [127:0] head;
+        logic [31:0]  command;
+
+        alloc_row(burst_row);
+        head = make_header(DATA_E, 1'b0, 1'b0, BENCH, NODE, NODE, '0, epoch, '0, '0, 40'h0, BURST_MARK);
+        write_flit(burst_row, 0, head);
+        router.burst_expect.channel = 2'd2;
+        router.burst_expect.length = 3'd1;
+        router.burst_expect.flits = {512'h0, head};
+        command = burst_row | (2 << 17);
+
+        program_word(MARK_WORD, rv_lui(5, 20'h10000));
+        program_word(MARK_WORD + 1, rv_lw(6, 5, MARK_COUNT));
+        program_word(MARK_WORD + 2, rv_addi(6, 6, 12'd1));
+        program_word(MARK_WORD + 3, rv_sw(6, 5, MARK_COUNT));
+        program_word(MARK_WORD + 4, rv_jalr(0, 0, 12'd0));
+
+        program_word(BURST_WORD, rv_lui(5, 20'h30000));
+        program_word(BURST_WORD + 1, rv_lui(6, command[31:12]));
+        program_word(BURST_WORD + 2, rv_addi(6, 6, command[11:0]));
+        program_word(BURST_WORD + 3, rv_sw(6, 5, R_TX_CMD[11:0]));
+        program_word(BURST_WORD + 4, rv_jal(0, -4));
+
+        engine_write(DMEM_BASE + MARK_COUNT, 32'h0);
+        marks = 0;
+    endtask
+
+    // burst program started on a stopped engine, its command held in MEM
+    task automatic burst_hold();
+        router.accept_limit = 0;
+        cfg_write(CFG_START_PC, 4 * BURST_WORD);
+        cfg_write(CFG_CONTROL, 64'h1);
+        wait_router_idle();
+        tick(60);
+    endtask
+
+    // Transmit side free again, the engine left running or stopped. The
+    // count of mark starts is checked when asked, else taken as read.
+    task automatic control_outcome(input bit running, input bit count, input string what);
+        logic [63:0] data;
+        router.accept_limit = -1;
+        tick(40);
+        wait_router_idle();
+        cfg_expect(CFG_STATUS, 64'h21, {63'h0, running}, what);
+        if (running) begin
+            marks++;
+        end
+        stop_engine();
+        cfg_read(CFG_DMEM + MARK_COUNT, data);
+        if (count && data[31:0] != marks) begin
+            fail($sformatf("%s: the mark program started %0d times, expected %0d", what, data[31:0], marks));
+        end
+        marks = data[31:0];
+    endtask
+
+    // CONTROL = 0, START_PC and 1 back to back while a command of the burst
+    // program waits in MEM, then the same with a long hold
+    task automatic control_reload();
+        stop_engine();
+        burst_hold();
+        cfg_write(CFG_CONTROL, 64'h0);
+        cfg_write(CFG_START_PC, 4 * MARK_WORD);
+        cfg_write(CFG_CONTROL, 64'h1);
+        wait_router_idle();
+        control_outcome(1'b1, 1'b1, "reload while MEM holds a register write");
+
+        burst_hold();
+        cfg_write(CFG_CONTROL, 64'h0);
+        cfg_write(CFG_START_PC, 4 * MARK_WORD);
+        cfg_write(CFG_CONTROL, 64'h1);
+        wait_router_idle();
+        tick(300);
+        control_outcome(1'b1, 1'b1, "start pending across a long MEM hold");
+
+        // The last write decides. A stop after the start, inside the hold.
+        burst_hold();
+        cfg_write(CFG_CONTROL, 64'h0);
+        cfg_write(CFG_START_PC, 4 * MARK_WORD);
+        cfg_write(CFG_CONTROL, 64'h1);
+        cfg_write(CFG_CONTROL, 64'h0);
+        wait_router_idle();
+        tick(20);
+        control_outcome(1'b0, 1'b1, "CONTROL = 0, 1, 0 inside one drain");
+    endtask
+
+    // The last write lands at each offset from the end of the hold, so that
+    // one of them meets the cycle in which running falls. A stop that comes
+    // after the pending start was taken may cut the mark program short, so
+    // its count is only taken.
+    task automatic control_sweep();
+        for (int offset = 0; offset < CONTROL_SWEEP; offset++) begin
+            burst_hold();
+            cfg_write(CFG_CONTROL, 64'h0);
+            cfg_write(CFG_START_PC, 4 * MARK_WORD);
+            wait_router_idle();
+            tick(10);
+            router.accept_limit = -1;
+            tick(offset);
+            cfg_write(CFG_CONTROL, 64'h1);
+            control_outcome(1'b1, 1'b1, $sformatf("CONTROL = 1 at %0d cycles from the end of a hold", offset));
+
+            burst_hold();
+            cfg_write(CFG_CONTROL, 64'h0);
+            cfg_write(CFG_START_PC, 4 * MARK_WORD);
+            cfg_write(CFG_CONTROL, 64'h1);
+            wait_router_idle();
+            tick(10);
+            router.accept_limit = -1;
+            tick(offset);
+            cfg_write(CFG_CONTROL, 64'h0);
+            control_outcome(1'b0, 1'b0, $sformatf("CONTROL = 0, 1, 0 with the last at %0d cycles from the end of a hold",
+                                                  offset));
+        end
+    endtask
+
+    // The monitor's transmit burst handler, slowed by the router, when the
+    // reload comes. The handler's command rows stay taken, so the block is
+    // booted again afterwards.
+    task automatic control_handler();
+        args_t       args;
+        logic [31:0] first;
+        router.ready_percent = 10;
+        args = '0;
+        args[0] = burst_row | (2 << 17);
+        args[1] = 400;
+        command_send(OP_TX_BURST, args, first);
+        tick(300);
+        cfg_write(CFG_CONTROL, 64'h0);
+        cfg_write(CFG_START_PC, 4 * MARK_WORD);
+        cfg_write(CFG_CONTROL, 64'h1);
+        wait_router_idle();
+        router.ready_percent = 100;
+        tick(200);
+        wait_router_idle();
+        cfg_expect(CFG_STATUS, 64'h21, 64'h1, "engine running after a reload inside a handler");
+        engine_expect(DMEM_BASE + MARK_COUNT, '1, marks + 1, "mark program started by a reload inside a handler");
+        marks++;
+        router.inbox.delete();
+    endtask
+
+    // ------------------------------------------------------------------------
     // Reset of the block alone in mid-packet on each channel (R5), and link drops (S2)
     // ------------------------------------------------------------------------
     task automatic test_reset();
@@ -1412,6 +1599,50 @@
         no_note(40, "queries around memory link drops");
         wait_credits();
         monitor_clean("resets");
+        reset_pending_start();
+    endtask
+
+    // A start pending while the burst program's command waits in MEM is
+    // taken when the hold ends. A reset of one cycle clears it, so that the
+    // engine stays stopped once the reset has emptied the pipeline, and a
+    // start without a START_PC write then runs the monitor from address 0.
+    task automatic reset_pending_start();
+        control_programs();
+        stop_engine();
+        burst_hold();
+        cfg_write(CFG_CONTROL, 64'h0);
+        cfg_write(CFG_START_PC, 4 * MARK_WORD);
+        cfg_write(CFG_CONTROL, 64'h1);
+        wait_router_idle();
+        tick(20);
+        control_outcome(1'b1, 1'b1, "start pending in a hold before a reset");
+
+        burst_hold();
+        cfg_write(CFG_CONTROL, 64'h0);
+        cfg_write(CFG_START_PC, 4 * MARK_WORD);
+        cfg_write(CFG_CONTROL, 64'h1);
+        wait_router_idle();
+        tick(20);
+        rst_n <= 1'b0;
+        tick();
+        rst_n <= 1'b1;
+        wait_link_down();
+        router.accept_limit = -1;
+        wait_links();
+        wait_credits();
+        cfg_expect(CFG_STATUS, 64'h21, 64'h0, "first packet after a reset that met a pending start");
+        tick(100);
+        cfg_expect(CFG_STATUS, 64'h21, 64'h0, "no start after a reset that met a pending start");
+        cfg_expect(CFG_START_PC, 64'h1FFF, 64'h0, "START_PC after reset");
+        cfg_expect(CFG_DMEM + MARK_COUNT, 64'hFFFF_FFFF, marks, "mark program not started across a reset");
+        cfg_write(CFG_NODE, {58'h0, NODE});
+        epoch = epoch + 1;
+        cfg_write(CFG_EPOCH, {60'h0, epoch});
+        memory.read_epoch = epoch;
+        cfg_write(CFG_CONTROL, 64'h1);
+        status_wait(ST_RUNNING, 1'b1, "start after a reset");
+        engine_expect(DMEM_BASE + MARK_COUNT, '1, marks, "monitor running from address 0 after a reset");
+        wait_credits();
     endtask
 
     // ------------------------------------------------------------------------
@@ -1514,17 +1745,20 @@
         cfg_expect(CFG_DMEM_RAW + 4 * 1025, '1, raw[1], "data word after a write refused while running");
         cfg_write(CFG_IMEM_RAW + 4 * target, data);
 
-        // double-bit data error stops the engine
+        // double-bit data error stops the engine, a start written before it
+        // while the engine ran normally left no trace
         cfg_write(CFG_DMEM + 4 * 1100, 64'h1357);
         cfg_read(CFG_DMEM_RAW + 4 * 1100, data);
         cfg_write(CFG_DMEM_RAW + 4 * 1100, data ^ 64'h0001_0004);
         start_engine();
+        cfg_write_sync(CFG_CONTROL, 64'h1);
         args = '0;
         args[0] = LW | (DMEM_BASE + 4 * 1100);
         command_send(OP_SCRIPT, args, first);
         status_wait(ST_RUNNING, 1'b0, "double-bit data error");
         cfg_expect(CFG_STATUS, 64'h5, 64'h4, "STATUS.dmem_fatal");
         tick(100);
+        cfg_expect(CFG_STATUS, 64'h27, 64'h4, "engine stopped by a data error after a start written while it ran");
         foreach (router.inbox[i]) begin
             if (router.inbox[i].flits[0][4:0] == DATA_S) begin
                 fail("the engine replied after an uncorrectable load");
@@ -1537,10 +1771,12 @@
         cfg_read(CFG_IMEM_RAW + 4 * target, data);
         cfg_write(CFG_IMEM_RAW + 4 * target, data ^ 64'h0010_0020);
         start_engine();
+        cfg_write_sync(CFG_CONTROL, 64'h1);
         command_send(OP_FETCH, '0, first);
         status_wait(ST_RUNNING, 1'b0, "double-bit fetch error");
         cfg_expect(CFG_STATUS, 64'h3, 64'h2, "STATUS.imem_fatal");
         tick(100);
+        cfg_expect(CFG_STATUS, 64'h27, 64'h2, "engine stopped by a fetch error after a start written while it ran");
         foreach (router.inbox[i]) begin
             if (router.inbox[i].flits[0][4:0] == DATA_S) begin
                 fail("the engine replied after an uncorrectable fetch");
@@ -1551,9 +1787,21 @@
 
         // the engine stops itself
         boot(1'b0);
+        cfg_write_sync(CFG_CONTROL, 64'h1);
         command_send(OP_HALT, '0, first);
         status_wait(ST_HALTED, 1'b1, "HALT");
         cfg_expect(CFG_STATUS, 64'h21, 64'h20, "STATUS after HALT");
+        tick(100);
+        cfg_expect(CFG_STATUS, 64'h27, 64'h20, "engine halted after a start written while it ran");
+
+        // CONTROL writes while the engine drains
+        boot(1'b0);
+        control_programs();
+        control_reload();
+        control_sweep();
+        start_engine();
+        control_handler();
+        boot(1'b0);
         wait_credits();
     endtask
 
@@ -1858,6 +2106,7 @@
         cfg_expect(CFG_DROPPED, 64'hFFFF_FFFF, 64'h1, "ack for an unarmed entry counted");
         cfg_write_sync(CFG_DROPPED, 64'h0);
         cfg_expect(CFG_DROPPED, 64'hFFFF_FFFF, 64'h0, "DROPPED cleared by a write");
+        dropped_meeting(entry);
         engine_write(R_TXN_CLOSE, entry);
 
         // S5: acks with another epoch are dropped
@@ -1896,6 +2145,7 @@
         end
         no_note(60, "read data of an old epoch");
         cfg_expect(CFG_DROPPED, 64'hFFFF_FFFF, 64'h0001_0000, "read data of an old epoch counted");
+        dropped_read_meeting(row);
         memory_read_row(row, 40'h00_0000_2040);
         next_note(note);
         if (note.event_word[31:28] != 4'b1001 || note.event_word[25:19] != row) begin
@@ -2083,6 +2333,54 @@
         monitor_clean("multicast");
     endtask
 
+    // A DROPPED write sent ACK_MEETING cycles after an ack for an unarmed
+    // entry lands in the cycle in which the ack is dropped, and the write
+    // keeps that drop. Earlier writes come before the drop and later ones
+    // clear it.
+    localparam int ACK_MEETING = 2;
+
+    task automatic dropped_meeting(input int entry);
+        for (int delay = 1; delay <= ACK_MEETING + 2; delay++) begin
+            cfg_write_sync(CFG_DROPPED, 64'h0);
+            send_ack(entry, epoch, 6'd20);
+            tick(delay);
+            cfg_write(CFG_DROPPED, 64'h0);
+            tick(40);
+            cfg_expect(CFG_DROPPED, 64'hFFFF_FFFF, {63'h0, delay <= ACK_MEETING},
+                       $sformatf("DROPPED written %0d cycles after an ack that is dropped", delay));
+        end
+        no_note(20, "acks for an unarmed entry");
+    endtask
+
+    // The same for read data of an old epoch, whose drop comes READ_MEETING
+    // cycles after the memory side lets it go
+    localparam int READ_MEETING = 1;
+
+    task automatic dropped_read_meeting(input int row);
+        for (int delay = READ_MEETING - 1; delay <= READ_MEETING + 1; delay++) begin
+            memory.hold_reads = 1'b1;
+            memory_read_row(row, 40'h00_0000_2080);
+            for (int i = 0; i < 200 && memory.pending.size() == 0; i++) begin
+                tick();
+            end
+            epoch = epoch + 1;
+            cfg_write_sync(CFG_EPOCH, {60'h0, epoch});
+            memory.read_epoch = epoch;
+            cfg_write_sync(CFG_DROPPED, 64'h0);
+            wait_router_idle();
+            memory.hold_reads = 1'b0;
+            tick(delay);
+            cfg_write(CFG_DROPPED, 64'h0);
+            for (int i = 0; i < 200 && (memory.pending.size() > 0 || memory.sending); i++) begin
+                tick();
+            end
+            tick(20);
+            cfg_expect(CFG_DROPPED, 64'hFFFF_FFFF, {47'h0, delay <= READ_MEETING, 16'h0},
+                       $sformatf("DROPPED written %0d cycles after read data of an old epoch was let go", delay));
+        end
+        no_note(60, "read data of an old epoch");
+    endtask
+
     // ------------------------------------------------------------------------
     // Event classes and transmit-queue room (S4)
     // ------------------------------------------------------------------------
