// ============================================================================
// pe_regs.sv : engine registers, event and command queues
// ============================================================================
module pe_regs #(
    parameter int TXN_ENTRIES = 32
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Register bus from the engine's MEM stage
    input  logic         reg_valid,
    input  logic         reg_write,
    input  logic [9:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ready,
    output logic [31:0]  reg_rdata,

    // Node state
    input  logic [5:0]   node,
    input  logic [3:0]   epoch,
    input  logic [5:0]   status,

    // Store-buffer row checks
    output logic [6:0]   sb_row_a,
    output logic [6:0]   sb_row_b,
    input  logic         sb_busy_a,
    input  logic         sb_busy_b,

    // Event sources
    input  logic         rx_event_valid,
    input  logic [1:0]   rx_event_class,
    input  logic [6:0]   rx_event_hrow,
    input  logic [6:0]   rx_event_drow,
    input  logic         rx_event_data,
    input  logic         mem_event_valid,
    output logic         mem_event_room,
    input  logic [6:0]   mem_event_row,
    input  logic         mem_unwritten,
    input  logic [1:0]   done_valid,
    output logic [1:0]   done_ready,
    input  logic [11:0]  done_entry,
    input  logic         df_valid,
    output logic [3:0]   query_places,
    input  logic [2:0]   df_id,
    input  logic         df_write,
    input  logic [7:0]   qid_tags,
    input  logic [255:0] qid_keys,

    // Transmit and memory command queues
    output logic [2:0]   txq_valid,
    output logic [50:0]  txq_data,
    input  logic [2:0]   txq_take,
    input  logic [2:0]   txq_done,
    input  logic         txq_rewind,
    output logic [50:0]  txq_oldest,
    output logic         memq_valid,
    output logic [16:0]  memq_data,
    input  logic         memq_take,
    input  logic         memq_done,
    input  logic         memq_rewind,
    output logic [16:0]  memq_oldest,
    output logic         memq_first,
    output logic [2:0]   memq_taken,
    output logic [2:0]   memq_written,

    // Row pools
    input  logic         rx_alloc_valid,
    input  logic [1:0]   rx_alloc_pool,
    output logic [6:0]   rx_alloc_row,
    output logic         rx_alloc_ok,
    input  logic [1:0]   rx_free_valid,
    input  logic [13:0]  rx_free_row,
    input  logic         tx_free_valid,
    input  logic [6:0]   tx_free_row,
    input  logic         mem_free_valid,
    input  logic [6:0]   mem_free_row,
    output logic [17:0]  pool_free_count,
    output logic [8:0]   pool_freed,

    // Transaction table
    output logic         txn_alloc_pop,
    input  logic         txn_alloc_valid,
    input  logic [5:0]   txn_alloc_entry,
    output logic         txn_open_valid,
    output logic [5:0]   txn_open_entry,
    output logic [31:0]  txn_open_key,
    output logic         txn_close_valid,
    output logic [5:0]   txn_close_entry,
    output logic [31:0]  txn_match_key,
    input  logic         txn_match_hit,
    input  logic [5:0]   txn_match_entry,
    output logic [5:0]   txn_stat_entry,
    input  logic         txn_stat_armed,
    input  logic [6:0]   txn_stat_count,

    // Directory commands
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic [1:0]   cmd_op,
    output logic         cmd_cfg,
    output logic [31:0]  cmd_key,
    output logic [1:0]   cmd_way,
    output logic [2:0]   cmd_state,
    output logic [5:0]   cmd_owner,
    output logic [15:0]  cmd_sharers,
    output logic [7:0]   cmd_set,
    output logic [63:0]  cmd_raw,
    input  logic         cfg_dir_valid,
    output logic         cfg_dir_ready,
    input  logic         cfg_dir_write,
    input  logic [1:0]   cfg_dir_way,
    input  logic [7:0]   cfg_dir_set,
    input  logic [63:0]  cfg_dir_raw,
    input  logic         res_valid,
    input  logic         res_cfg,
    input  logic         res_hit,
    input  logic [1:0]   res_way,
    input  logic         res_uncorrectable,
    input  logic [3:0]   res_live,
    input  logic [95:0]  res_tags,
    input  logic [11:0]  res_states,
    input  logic [23:0]  res_owners,
    input  logic [63:0]  res_sharers,
    input  logic         writes_pending
);

    // ========================================================================
    // Register offsets (word address)
    // ========================================================================
    localparam logic [9:0] R_EVENT       = 10'd0;
    localparam logic [9:0] R_EVENT_ADDR  = 10'd1;
    localparam logic [9:0] R_NODE        = 10'd2;
    localparam logic [9:0] R_CYCLE       = 10'd3;
    localparam logic [9:0] R_TX_CMD      = 10'd4;
    localparam logic [9:0] R_MEM_CMD     = 10'd5;
    localparam logic [9:0] R_QUERY_REPLY = 10'd6;
    localparam logic [9:0] R_ROW_ALLOC   = 10'd8;
    localparam logic [9:0] R_ROW_FREE    = 10'd9;
    localparam logic [9:0] R_QUEUE_ROOM  = 10'd10;
    localparam logic [9:0] R_TXN_ALLOC   = 10'd16;
    localparam logic [9:0] R_TXN_CLOSE   = 10'd17;
    localparam logic [9:0] R_TXN_MATCH   = 10'd18;
    localparam logic [9:0] R_TXN_RESULT  = 10'd19;
    localparam logic [9:0] R_DIR_ADDR    = 10'd24;
    localparam logic [9:0] R_DIR_LOOKUP  = 10'd25;
    localparam logic [9:0] R_DIR_WRITE   = 10'd26;
    localparam logic [9:0] R_DIR_RESULT  = 10'd27;
    localparam logic [9:0] R_STATUS      = 10'd36;

    // Event kinds, as in the EVENT register
    localparam logic [1:0] KIND_RX       = 2'd0;
    localparam logic [1:0] KIND_MEM_DATA = 2'd1;
    localparam logic [1:0] KIND_ACK_DONE = 2'd2;
    localparam logic [1:0] KIND_QUERY    = 2'd3;

    // Queue sizes. Each event queue holds one receive event per row of its
    // pool and the places of the other kinds: one MEM_DATA per row of pool
    // 3, two ACK_DONE per entry, and one QUERY per qid.
    localparam int QUERY_EVENTS = 8;
    localparam int MEM_EVENTS   = 24;
    localparam int DONE_EVENTS  = 2 * TXN_ENTRIES;
    localparam int DEPTH0       = 40 + QUERY_EVENTS;
    localparam int DEPTH1       = 32;
    localparam int DEPTH2       = 32 + MEM_EVENTS + DONE_EVENTS;
    localparam int CMD_DEPTH    = 4;

    // ========================================================================
    // Bus decode
    // ========================================================================
    logic read;
    logic write;
    logic transfer;

    assign read     = reg_valid && !reg_write;
    assign write    = reg_valid && reg_write;
    assign transfer = reg_valid && reg_ready;

    function automatic logic at(input logic [9:0] address, input logic [9:0] offset);
        return address == offset;
    endfunction

    logic write_tx;
    logic write_mem;
    logic write_reply;
    logic write_free;
    logic write_close;
    logic write_match;
    logic write_dir_addr;
    logic write_lookup;
    logic write_dir;
    logic write_open;
    logic read_event;
    logic read_row;
    logic read_txn;
    logic read_result;
    logic read_count;

    assign write_tx       = write && at(reg_addr, R_TX_CMD);
    assign write_mem      = write && at(reg_addr, R_MEM_CMD);
    assign write_reply    = write && at(reg_addr, R_QUERY_REPLY);
    assign write_free     = write && at(reg_addr, R_ROW_FREE);
    assign write_close    = write && at(reg_addr, R_TXN_CLOSE);
    assign write_match    = write && at(reg_addr, R_TXN_MATCH);
    assign write_dir_addr = write && at(reg_addr, R_DIR_ADDR);
    assign write_lookup   = write && at(reg_addr, R_DIR_LOOKUP);
    assign write_dir      = write && at(reg_addr, R_DIR_WRITE);
    assign write_open     = write && (reg_addr[9:6] == 4'b0010);
    assign read_event     = read && at(reg_addr, R_EVENT);
    assign read_row       = read && at(reg_addr, R_ROW_ALLOC);
    assign read_txn       = read && at(reg_addr, R_TXN_ALLOC);
    assign read_result    = read && at(reg_addr, R_TXN_RESULT);
    assign read_count     = read && (reg_addr[9:6] == 4'b0100);

    // ========================================================================
    // Command queues
    // ========================================================================
    // TX_CMD and MEM_CMD carry the header row in bits 6:0 and the data row in
    // bits 13:7, so the store-buffer check reads both straight off the bus.
    logic [1:0]  tx_channel;
    logic        cmd_data_bit;
    logic        rows_busy;

    assign sb_row_a     = reg_wdata[6:0];
    assign sb_row_b     = reg_wdata[13:7];
    assign tx_channel   = reg_wdata[18:17];
    assign cmd_data_bit = reg_wdata[14];
    assign rows_busy    = sb_busy_a || (cmd_data_bit && sb_busy_b);

    // Queues 0 to 2 are the transmit channels and queue 3 the memory side.
    // The memory queue also carries QUERY_REPLY, marked by its top bit, so a
    // reply never overtakes a write queued before it.
    logic [3:0]  queue_push;
    logic [16:0] queue_in [4];
    logic [3:0]  queue_take;
    logic [3:0]  queue_done;
    logic [3:0]  queue_rewind;
    logic [3:0]  queue_valid;
    logic [16:0] queue_next [4];
    logic [16:0] queue_oldest [4];
    logic [2:0]  queue_count [4];
    logic [2:0]  queue_count_next [4];
    logic [2:0]  queue_taken [4];
    logic [2:0]  queue_written [4];
    logic [3:0]  queue_first;
    logic [3:0]  queue_full;
    logic [3:0]  txq_full;
    logic        memq_full;
    logic [8:0]  txq_count_next;
    logic [2:0]  memq_count_next;

    for (genvar c = 0; c < 3; c++) begin : g_tx_in
        assign queue_push[c] = write_tx && transfer && (tx_channel == 2'(c));
        assign queue_in[c]   = reg_wdata[16:0];
    end

    assign queue_push[3] = (write_mem || write_reply) && transfer;
    assign queue_in[3]   = write_reply ? {1'b1, 11'd0, reg_wdata[4], 1'b0, reg_wdata[2:0]} : {1'b0, reg_wdata[15:0]};

    assign queue_take   = {memq_take, txq_take};
    assign queue_done   = {memq_done, txq_done};
    assign queue_rewind = {memq_rewind, {3{txq_rewind}}};

    // A command stays in its queue until the port takes its header flit. The
    // sender reads ahead from the take pointer, and a link drop sets that
    // pointer back to the oldest command, which is sent again. The pointers
    // count to eight, twice the four entries, so a full queue and an empty
    // one differ.
    for (genvar q = 0; q < 4; q++) begin : g_queue
        logic [16:0] entry [CMD_DEPTH];
        logic [2:0]  write_ptr;
        logic [2:0]  take_ptr;
        logic [2:0]  done_ptr;
        logic [2:0]  done_ptr_next;

        always_ff @(posedge clk) begin
            if (queue_push[q]) begin
                entry[write_ptr[1:0]] <= queue_in[q];
            end
        end

        assign done_ptr_next = done_ptr + 3'(queue_done[q]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_ptr <= 3'd0;
                take_ptr  <= 3'd0;
                done_ptr  <= 3'd0;
            end else begin
                write_ptr <= write_ptr + 3'(queue_push[q]);
                done_ptr  <= done_ptr_next;
                if (queue_rewind[q]) begin
                    take_ptr <= done_ptr_next;
                end else begin
                    take_ptr <= take_ptr + 3'(queue_take[q]);
                end
            end
        end

        assign queue_valid[q]      = (take_ptr != write_ptr);
        assign queue_next[q]       = entry[take_ptr[1:0]];
        assign queue_oldest[q]     = entry[done_ptr[1:0]];
        assign queue_count[q]      = write_ptr - done_ptr;
        assign queue_count_next[q] = queue_count[q] + 3'(queue_push[q]) - 3'(queue_done[q]);
        assign queue_taken[q]      = take_ptr;
        assign queue_written[q]    = write_ptr;
        assign queue_first[q]      = (take_ptr == done_ptr);
        assign queue_full[q]       = (queue_count[q] == 3'(CMD_DEPTH));
    end

    assign txq_valid    = queue_valid[2:0];
    assign txq_data     = {queue_next[2], queue_next[1], queue_next[0]};
    assign txq_oldest   = {queue_oldest[2], queue_oldest[1], queue_oldest[0]};
    assign memq_valid   = queue_valid[3];
    assign memq_data    = queue_next[3];
    assign memq_oldest  = queue_oldest[3];
    assign memq_first   = queue_first[3];
    assign memq_taken   = queue_taken[3];
    assign memq_written = queue_written[3];

    // Channel 3 has no queue, and its commands are dropped
    assign txq_full  = {1'b0, queue_full[2:0]};
    assign memq_full = queue_full[3];

    assign txq_count_next  = {queue_count_next[2], queue_count_next[1], queue_count_next[0]};
    assign memq_count_next = queue_count_next[3];

    // Free entries, as the queues will hold them after this cycle
    logic [15:0] queue_room;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_room <= {1'b0, 3'(CMD_DEPTH), 1'b0, 3'(CMD_DEPTH), 1'b0, 3'(CMD_DEPTH), 1'b0, 3'(CMD_DEPTH)};
        end else begin
            queue_room <= {1'b0, 3'(CMD_DEPTH) - memq_count_next,
                           1'b0, 3'(CMD_DEPTH) - txq_count_next[8:6],
                           1'b0, 3'(CMD_DEPTH) - txq_count_next[5:3],
                           1'b0, 3'(CMD_DEPTH) - txq_count_next[2:0]};
        end
    end

    // ========================================================================
    // Row pools
    // ========================================================================
    logic [6:0] own_row;
    logic       own_ok;

    ni_row_pool #(
        .FREE_PORTS (5)
    ) u_pool (
        .clk            (clk),
        .rst_n          (rst_n),
        .rx_alloc_valid (rx_alloc_valid),
        .rx_alloc_pool  (rx_alloc_pool),
        .rx_alloc_row   (rx_alloc_row),
        .rx_alloc_ok    (rx_alloc_ok),
        .own_alloc      (read_row && transfer),
        .own_row        (own_row),
        .own_ok         (own_ok),
        .free_valid     ({write_free && transfer, mem_free_valid, tx_free_valid, rx_free_valid}),
        .free_rows      ({reg_wdata[6:0], mem_free_row, tx_free_row, rx_free_row}),
        .free_count     (pool_free_count),
        .freed          (pool_freed)
    );

    // ========================================================================
    // Event queues
    // ========================================================================
    // Entry: {kind, a, b, data}. Receive events hold the header row in a and
    // the data row in b. MEM_DATA holds the row in a, ACK_DONE the entry in
    // a, and QUERY the tag, local-write bit and qid in a.
    logic [2:0]  event_pop;
    logic [50:0] event_head;
    logic [50:0] event_head_next;
    logic [2:0]  event_more;
    logic [16:0] rx_entry;
    logic        rx_to0;
    logic        rx_to1;
    logic        rx_to2;
    logic [5:0]  class1_count_next;

    assign rx_entry = {KIND_RX, rx_event_hrow, rx_event_drow, rx_event_data};
    assign rx_to0   = rx_event_valid && (rx_event_class == 2'd0);
    assign rx_to1   = rx_event_valid && (rx_event_class == 2'd1);
    assign rx_to2   = rx_event_valid && (rx_event_class == 2'd2);

    // Places
    // Every source pushes in the cycle in which its event arrives, so the
    // events of a class stay in arrival order. A source waits only before
    // its event arrives: the directory decides a query only with a QUERY
    // place reserved for it, and the memory port takes the last flit of read
    // data only while a MEM_DATA place is free. The collector is let go
    // while an ACK_DONE place is free, which a correct program never fills.
    localparam int QUERY_BITS = $clog2(QUERY_EVENTS + 1);
    localparam int MEM_BITS   = $clog2(MEM_EVENTS + 1);
    localparam int DONE_BITS  = $clog2(DONE_EVENTS + 1);

    logic [QUERY_BITS-1:0] query_held;
    logic [QUERY_BITS-1:0] query_held_next;
    logic [1:0]            defer_valid;
    logic [1:0][4:0]       defer_data;
    logic [1:0]            defer_staged;
    logic [MEM_BITS-1:0]   mem_held;
    logic [MEM_BITS-1:0]   mem_held_next;
    logic [DONE_BITS-1:0]  done_held;
    logic [DONE_BITS-1:0]  done_held_next;
    logic                  mem_room;
    logic [1:0]            done_room;

    assign mem_event_room = mem_room;
    assign done_ready     = done_valid & done_room;

    // A deferral is queued two cycles after its decision, as a receive event
    // is two cycles after the port takes its last flit, so that class 0
    // keeps arrival order. The tag is taken at the decision.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            defer_valid <= 2'b00;
        end else begin
            defer_valid <= {defer_valid[0], df_valid};
        end
    end

    always_ff @(posedge clk) begin
        defer_data[0] <= {qid_tags[df_id], df_write, df_id};
        defer_data[1] <= defer_data[0];
    end

    assign defer_staged    = {1'b0, df_valid} + {1'b0, defer_valid[0]};
    assign query_held_next = query_held + QUERY_BITS'(defer_valid[1])
                           - QUERY_BITS'(event_pop[0] && (event_head[16:15] == KIND_QUERY));
    assign mem_held_next   = mem_held + MEM_BITS'(mem_event_valid)
                           - MEM_BITS'(event_pop[2] && (event_head[50:49] == KIND_MEM_DATA));
    assign done_held_next  = done_held + DONE_BITS'(done_ready[0]) + DONE_BITS'(done_ready[1])
                           - DONE_BITS'(event_pop[2] && (event_head[50:49] == KIND_ACK_DONE));

    // Read data ends at most once in five cycles, so the port sees the
    // event of the previous read data in the flag before it takes a last
    // flit again.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            query_held   <= '0;
            mem_held     <= '0;
            done_held    <= '0;
            query_places <= 4'(QUERY_EVENTS);
            mem_room     <= 1'b1;
            done_room    <= 2'b11;
        end else begin
            query_held   <= query_held_next;
            mem_held     <= mem_held_next;
            done_held    <= done_held_next;
            query_places <= 4'(QUERY_EVENTS) - 4'(query_held_next) - 4'(defer_staged);
            mem_room     <= (mem_held_next < MEM_BITS'(MEM_EVENTS));
            done_room    <= {(done_held_next < DONE_BITS'(DONE_EVENTS - 1)),
                             (done_held_next < DONE_BITS'(DONE_EVENTS))};
        end
    end

    // Pushes of each cycle, oldest first. An ACK_DONE comes from an ack one
    // flit ahead of a receive event pushed in the same cycle, or from an arm
    // taken in the cycle of its last flit, as read data and a deferral do.
    logic [1:0][3:0]       merge_push;
    logic [1:0][3:0][16:0] merge_data;

    assign merge_push[0] = {2'b00, rx_to0, defer_valid[1]};
    assign merge_data[0] = {34'd0, rx_entry, KIND_QUERY, 2'd0, defer_data[1], 7'd0, 1'b0};
    assign merge_push[1] = {rx_to2, mem_event_valid, done_ready[1], done_ready[0]};
    assign merge_data[1] = {rx_entry,
                            KIND_MEM_DATA, mem_event_row, 7'd0, 1'b0,
                            KIND_ACK_DONE, 1'b0, done_entry[11:6], 7'd0, 1'b0,
                            KIND_ACK_DONE, 1'b0, done_entry[5:0], 7'd0, 1'b0};

    // Classes 0 and 2 take several events a cycle. Each is a queue of banks,
    // in which event n of the class is kept in bank n mod BANKS, so every
    // bank takes at most one event a cycle.
    logic [1:0]       merge_pop;
    logic [1:0][16:0] merge_head;
    logic [1:0][16:0] merge_head_next;
    logic [1:0]       merge_more;

    assign merge_pop = {event_pop[2], event_pop[0]};

    for (genvar q = 0; q < 2; q++) begin : g_merge
        localparam int DEPTH = (q == 0) ? DEPTH0 : DEPTH2;
        localparam int BANKS = (q == 0) ? 2 : 4;
        localparam int BW    = $clog2(BANKS);
        localparam int BANK  = (DEPTH + BANKS - 1) / BANKS;
        localparam int CW    = $clog2(BANK + 1);

        logic [BW-1:0]              read_bank;
        logic [BW-1:0]              write_bank;
        logic [BW-1:0]              next_bank;
        logic [2:0]                 pushes;
        logic [3:0][16:0]           slot;
        logic [6:0]                 count;
        logic [6:0]                 count_next;
        logic [BANKS-1:0]           bank_push;
        logic [BANKS-1:0][16:0]     bank_data;
        logic [BANKS-1:0][16:0]     bank_head;
        logic [BANKS-1:0][CW-1:0]   bank_count;
        logic [BANKS-1:0][16:0]     bank_first;

        // Pushes packed into slots, in order
        always_comb begin
            pushes = 3'd0;
            slot   = '0;
            for (int p = 0; p < 4; p++) begin
                for (int k = 0; k < 4; k++) begin
                    if (merge_push[q][p] && (pushes == 3'(k))) begin
                        slot[k] = merge_data[q][p];
                    end
                end
                pushes = pushes + 3'(merge_push[q][p]);
            end
        end

        // Banks
        for (genvar b = 0; b < BANKS; b++) begin : g_bank
            logic [BW-1:0] place;

            assign place        = BW'(b) - write_bank;
            assign bank_push[b] = (3'(place) < pushes);
            assign bank_data[b] = slot[place];

            ni_fifo #(
                .WIDTH (17),
                .DEPTH (BANK),
                .GATED (1'b1)
            ) u_bank (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .flush      (1'b0),
                .push       (bank_push[b]),
                .push_data  (bank_data[b]),
                .pop        (merge_pop[q] && (read_bank == BW'(b))),
                .valid      (),
                .head       (bank_head[b]),
                .count      (bank_count[b]),
                .count_next (),
                .head_next  ()
            );

            // head of an empty bank is the event pushed into it this cycle
            assign bank_first[b] = (bank_count[b] == '0) ? bank_data[b] : bank_head[b];
        end

        // Pointers and count
        assign next_bank  = read_bank + 1'b1;
        assign count_next = count + 7'(pushes) - 7'(merge_pop[q]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_bank  <= '0;
                write_bank <= '0;
                count      <= 7'd0;
            end else begin
                if (merge_pop[q]) begin
                    read_bank <= next_bank;
                end
                write_bank <= write_bank + BW'(pushes);
                count      <= count_next;
            end
        end

        // Head now and after this cycle. The pop selects last, because it
        // comes late from the register bus.
        assign merge_head[q]      = bank_head[read_bank];
        assign merge_head_next[q] = merge_pop[q] ? bank_first[next_bank] : bank_first[read_bank];
        assign merge_more[q]      = (count_next != 7'd0);
    end

    ni_fifo #(
        .WIDTH (17),
        .DEPTH (DEPTH1),
        .GATED (1'b1)
    ) u_class1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .flush      (1'b0),
        .push       (rx_to1),
        .push_data  (rx_entry),
        .pop        (event_pop[1]),
        .valid      (),
        .head       (event_head[33:17]),
        .count      (),
        .count_next (class1_count_next),
        .head_next  (event_head_next[33:17])
    );

    assign event_head[16:0]       = merge_head[0];
    assign event_head[50:34]      = merge_head[1];
    assign event_head_next[16:0]  = merge_head_next[0];
    assign event_head_next[50:34] = merge_head_next[1];
    assign event_more             = {merge_more[1], (class1_count_next != 6'd0), merge_more[0]};

    // ========================================================================
    // Event offer
    // ========================================================================
    // The offered event is registered from the queue state after this cycle,
    // latest class first. A class is offered only while the queues that its
    // handler can use will have room: its own transmit queue and those of
    // later classes two free entries each, and the memory queue one. These
    // sets nest, so a class without room never lets an earlier one pass.
    // A MEM_DATA is queued when the port takes its last flit, so it is held
    // back, with every later event, until its last flit is written.
    logic        offer_valid;
    logic [1:0]  offer_class;
    logic [16:0] offer_entry;
    logic [2:0]  room;
    logic        data_wait;
    logic [31:0] event_word;
    logic [31:0] event_address;

    assign room[2] = (txq_count_next[8:6] <= 3'd2) && (memq_count_next <= 3'd3);
    assign room[1] = room[2] && (txq_count_next[5:3] <= 3'd2);
    assign room[0] = room[1] && (txq_count_next[2:0] <= 3'd2);

    // only the newest MEM_DATA can be waiting for its data
    assign data_wait = mem_unwritten && (mem_held_next == MEM_BITS'(1))
                     && (event_head_next[50:49] == KIND_MEM_DATA);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            offer_valid <= 1'b0;
            offer_class <= 2'd0;
        end else if (event_more[2]) begin
            offer_valid <= room[2] && !data_wait;
            offer_class <= 2'd2;
        end else if (event_more[1]) begin
            offer_valid <= room[1];
            offer_class <= 2'd1;
        end else begin
            offer_valid <= room[0] && event_more[0];
            offer_class <= 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (event_more[2]) begin
            offer_entry <= event_head_next[50:34];
        end else if (event_more[1]) begin
            offer_entry <= event_head_next[33:17];
        end else begin
            offer_entry <= event_head_next[16:0];
        end
    end

    always_comb begin
        event_pop = 3'b000;
        if (read_event && transfer && offer_valid) begin
            event_pop[offer_class] = 1'b1;
        end
    end

    always_comb begin
        event_word = 32'd0;
        if (offer_valid) begin
            case (offer_entry[16:15])
                KIND_RX:       event_word = {1'b1, 1'b0, KIND_RX, offer_class, offer_entry[14:8], offer_entry[7:1], offer_entry[0], 11'd0};
                KIND_MEM_DATA: event_word = {1'b1, 1'b0, KIND_MEM_DATA, 2'd0, offer_entry[14:8], 19'd0};
                KIND_ACK_DONE: event_word = {1'b1, 1'b0, KIND_ACK_DONE, 22'd0, offer_entry[13:8]};
                default:       event_word = {1'b1, 1'b0, KIND_QUERY, 23'd0, offer_entry[12:8]};
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_address <= 32'd0;
        end else if (event_pop != 3'b000 && (offer_entry[16:15] == KIND_QUERY)) begin
            event_address <= qid_keys[32*offer_entry[10:8] +: 32];
        end
    end

    // ========================================================================
    // Transaction table
    // ========================================================================
    logic       match_ready;
    logic       match_hit;
    logic [5:0] match_entry;

    assign txn_alloc_pop   = read_txn && transfer && txn_alloc_valid;
    assign txn_open_valid  = write_open && transfer && (reg_addr[5:0] < 6'(TXN_ENTRIES));
    assign txn_open_entry  = reg_addr[5:0];
    assign txn_open_key    = reg_wdata;
    assign txn_close_valid = write_close && transfer;
    assign txn_close_entry = reg_wdata[5:0];
    assign txn_stat_entry  = reg_addr[5:0];

    // The match result is taken a cycle after the key, and a read of it in
    // that cycle is held.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            txn_match_key <= 32'd0;
            match_ready   <= 1'b1;
            match_hit     <= 1'b0;
            match_entry   <= 6'd0;
        end else if (write_match && transfer) begin
            txn_match_key <= reg_wdata;
            match_ready   <= 1'b0;
        end else begin
            match_ready <= 1'b1;
            match_hit   <= txn_match_hit;
            match_entry <= txn_match_entry;
        end
    end

    // ========================================================================
    // Directory commands
    // ========================================================================
    // Configuration goes first. It is rare and the engine only waits a cycle.
    logic [31:0] dir_address;
    logic        engine_dir;

    assign engine_dir    = write_lookup || write_dir;
    assign cmd_valid     = cfg_dir_valid || engine_dir;
    assign cfg_dir_ready = cmd_ready;
    assign cmd_cfg       = cfg_dir_valid;
    assign cmd_op        = cfg_dir_valid ? (cfg_dir_write ? 2'd3 : 2'd2) : (write_dir ? 2'd1 : 2'd0);
    assign cmd_key       = dir_address;
    assign cmd_way       = cfg_dir_valid ? cfg_dir_way : reg_wdata[1:0];
    assign cmd_state     = reg_wdata[4:2];
    assign cmd_owner     = reg_wdata[10:5];
    assign cmd_sharers   = reg_wdata[31:16];
    assign cmd_set       = cfg_dir_set;
    assign cmd_raw       = cfg_dir_raw;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dir_address <= 32'd0;
        end else if (write_dir_addr) begin
            dir_address <= reg_wdata;
        end
    end

    // Lookup result
    logic        result_done;
    logic        result_seen;
    logic        result_load;
    logic        result_gclk;
    logic        result_hit;
    logic [1:0]  result_way;
    logic        result_bad;
    logic [3:0]  result_live;
    logic [95:0] result_tags;
    logic [11:0] result_states;
    logic [23:0] result_owners;
    logic [63:0] result_sharers;

    assign result_load = res_valid && !res_cfg;

    // The result fields have no reset, so they read as zero until a lookup
    // has ended.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_seen <= 1'b0;
        end else if (result_load) begin
            result_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_done <= 1'b0;
        end else if (write_lookup && transfer) begin
            result_done <= 1'b0;
        end else if (result_load) begin
            result_done <= 1'b1;
        end
    end

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gclk        (result_gclk)
    );

    always_ff @(posedge result_gclk) begin
        result_hit     <= res_hit;
        result_way     <= res_way;
        result_bad     <= res_uncorrectable;
        result_live    <= res_live;
        result_tags    <= res_tags;
        result_states  <= res_states;
        result_owners  <= res_owners;
        result_sharers <= res_sharers;
    end

    // ========================================================================
    // Hold
    // ========================================================================
    always_comb begin
        reg_ready = 1'b1;
        if (write_tx) begin
            reg_ready = !txq_full[tx_channel] && !rows_busy;
        end else if (write_mem) begin
            reg_ready = !memq_full && !rows_busy;
        end else if (write_reply) begin
            reg_ready = !memq_full;
        end else if (write_free) begin
            reg_ready = !sb_busy_a;
        end else if (write_close) begin
            reg_ready = !writes_pending;
        end else if (engine_dir) begin
            reg_ready = cmd_ready && !cfg_dir_valid;
        end else if (read_result) begin
            reg_ready = match_ready;
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================
    logic [31:0] cycle;
    logic [1:0]  way;
    logic [1:0]  hit_way;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cycle <= 32'd0;
        end else begin
            cycle <= cycle + 32'd1;
        end
    end

    assign way     = reg_addr[1:0];
    assign hit_way = result_way;

    always_comb begin
        reg_rdata = 32'd0;
        case (reg_addr)
            R_EVENT:      reg_rdata = event_word;
            R_EVENT_ADDR: reg_rdata = event_address;
            R_NODE:       reg_rdata = {20'd0, epoch, 2'd0, node};
            R_CYCLE:      reg_rdata = cycle;
            R_ROW_ALLOC:  reg_rdata = {own_ok, 24'd0, own_row};
            R_QUEUE_ROOM: reg_rdata = {16'd0, queue_room};
            R_TXN_ALLOC:  reg_rdata = {txn_alloc_valid, 25'd0, txn_alloc_entry};
            R_TXN_RESULT: reg_rdata = {match_hit, 25'd0, match_entry};
            R_DIR_RESULT: begin
                if (result_done) begin
                    reg_rdata = {1'b1, result_hit, result_way, result_bad,
                                 result_hit ? result_states[3*hit_way +: 3] : 3'd0,
                                 result_hit ? result_owners[6*hit_way +: 6] : 6'd0,
                                 2'd0,
                                 result_hit ? result_sharers[16*hit_way +: 16] : 16'd0};
                end
            end
            R_STATUS:     reg_rdata = {26'd0, status};
            default: begin
                if ((reg_addr[9:2] == 8'd7) && result_seen) begin
                    reg_rdata = {result_live[way], 7'd0, result_tags[24*way +: 24]};
                end else if ((reg_addr[9:2] == 8'd8) && result_seen) begin
                    reg_rdata = {5'd0, result_states[3*way +: 3], result_owners[6*way +: 6], 2'd0, result_sharers[16*way +: 16]};
                end else if (read_count && (reg_addr[5:0] < 6'(TXN_ENTRIES))) begin
                    reg_rdata = {24'd0, txn_stat_armed, txn_stat_count};
                end
            end
        endcase
    end

endmodule
