// ============================================================================
// dir_top.sv : four-way directory with lookup pipeline and fast path
// ============================================================================
module dir_top (
    input  logic         clk,
    input  logic         rst_n,

    output logic [3:0]   mac_ce,
    output logic [3:0]   mac_we,
    output logic [31:0]  mac_addr,
    output logic [255:0] mac_wdata,
    input  logic [255:0] mac_rdata,

    output logic         ready,

    input  logic         q_valid,
    output logic         q_ready,
    input  logic [2:0]   q_id,
    input  logic         q_write,
    input  logic [31:0]  q_key,

    output logic         fp_valid,
    input  logic         fp_ready,
    output logic [2:0]   fp_id,
    output logic [31:0]  fp_key,
    output logic [2:0]   fp_order,
    input  logic [2:0]   memq_written,

    output logic         df_valid,
    input  logic [3:0]   query_places,
    input  logic         link_ok,
    output logic [2:0]   df_id,
    output logic         df_write,
    output logic [31:0]  df_key,

    output logic [31:0]  tm_key,
    input  logic         tm_hit,

    input  logic         cmd_valid,
    output logic         cmd_ready,
    input  logic [1:0]   cmd_op,
    input  logic         cmd_cfg,
    input  logic [31:0]  cmd_key,
    input  logic [1:0]   cmd_way,
    input  logic [2:0]   cmd_state,
    input  logic [5:0]   cmd_owner,
    input  logic [15:0]  cmd_sharers,
    input  logic [7:0]   cmd_set,
    input  logic [63:0]  cmd_raw,
    output logic         res_valid,
    output logic         res_cfg,
    output logic         res_hit,
    output logic [1:0]   res_way,
    output logic         res_uncorrectable,
    output logic [3:0]   res_live,
    output logic [95:0]  res_tags,
    output logic [11:0]  res_states,
    output logic [23:0]  res_owners,
    output logic [63:0]  res_sharers,
    output logic [63:0]  res_raw,
    output logic         writes_pending,
    output logic         fatal
);

    // ------------------------------------------------------------------------
    // Operation codes and constants
    // ------------------------------------------------------------------------
    localparam logic [1:0] OP_LOOKUP    = 2'd0;
    localparam logic [1:0] OP_WRITE     = 2'd1;
    localparam logic [1:0] OP_RAW_READ  = 2'd2;
    localparam logic [1:0] OP_RAW_WRITE = 2'd3;

    localparam logic [2:0] STATE_SHARED = 3'd1;

    localparam int REPLY_DEPTH = 4;

    // ------------------------------------------------------------------------
    // Clear after reset and slot phase
    // ------------------------------------------------------------------------
    logic       read_slot;
    logic [7:0] clear_set;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready     <= 1'b0;
            read_slot <= 1'b0;
            clear_set <= 8'd0;
        end else begin
            read_slot <= ~read_slot;
            if (!ready) begin
                clear_set <= clear_set + 8'd1;
                if (clear_set == 8'hff) begin
                    ready <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Query queue
    // ------------------------------------------------------------------------
    logic        query_valid;
    logic [3:0]  query_count;
    logic [35:0] query_head;
    logic        grant_query;
    logic [2:0]  query_id;
    logic        query_write;
    logic [31:0] query_key;

    assign q_ready = ready & (query_count != 4'd8);

    dir_queue #(
        .WIDTH (36),
        .DEPTH (8)
    ) u_query_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (q_valid & q_ready),
        .push_data ({q_id, q_write, q_key}),
        .pop       (grant_query),
        .head      (query_head),
        .not_empty (query_valid),
        .count     (query_count)
    );

    assign query_id    = query_head[35:33];
    assign query_write = query_head[32];
    assign query_key   = query_head[31:0];

    // ------------------------------------------------------------------------
    // Command buffer
    // ------------------------------------------------------------------------
    logic        command_full;
    logic        command_issued;
    logic [1:0]  command_op;
    logic        command_cfg;
    logic [1:0]  command_way;
    logic [7:0]  command_set;
    logic [63:0] command_payload;
    logic [63:0] command_entry;
    logic        grant_command;
    logic        command_retire;

    assign cmd_ready      = ready & ~command_full;
    assign writes_pending = command_full & ((command_op == OP_WRITE) | (command_op == OP_RAW_WRITE));

    // Lookups and raw reads leave the buffer when they issue. Writes keep
    // their payload here until the write slot, so it is not piped along.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_full <= 1'b0;
        end else if (cmd_valid && cmd_ready) begin
            command_full <= 1'b1;
        end else if (grant_command) begin
            command_full <= command_op[0];
        end else if (command_retire) begin
            command_full <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_issued <= 1'b0;
        end else if ((cmd_valid && cmd_ready) || grant_command) begin
            command_issued <= !(cmd_valid && cmd_ready);
        end
    end

    // Entries are encoded on acceptance to keep the encoder out of the write
    // slot. The code keeps the data bits in place, so bits 23:0 hold the tag
    // that a lookup compares.
    secded_enc57 u_command_encode (
        .data ({8'd0, cmd_sharers, cmd_owner, cmd_state, cmd_key[31:8]}),
        .code (command_entry)
    );

    always_ff @(posedge clk) begin
        if (cmd_valid && cmd_ready) begin
            command_op  <= cmd_op;
            command_cfg <= cmd_cfg;
            command_way <= cmd_way;
            if (cmd_op[1]) begin
                command_set <= cmd_set;
            end else begin
                command_set <= cmd_key[7:0];
            end
            if (cmd_op == OP_RAW_WRITE) begin
                command_payload <= cmd_raw;
            end else begin
                command_payload <= command_entry;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue into the next read slot
    // ------------------------------------------------------------------------
    logic        issue_window;
    logic        access_valid;
    logic        access_query;
    logic [31:0] access_key;
    logic        decide_valid;
    logic        decide_query;
    logic [1:0]  queries_in_flight;
    logic [2:0]  fast_count;
    logic        reply_room;
    logic        query_place;
    logic        query_eligible;
    logic        command_eligible;
    logic        prefer_command;

    assign issue_window = ready & ~read_slot;

    assign queries_in_flight = {1'b0, access_valid & access_query} + {1'b0, decide_valid & decide_query};

    assign reply_room = ({1'b0, fast_count} + {2'b0, queries_in_flight} < 4'(REPLY_DEPTH));

    // A query is issued only with a QUERY event place left for it and for
    // every query ahead of it, so a deferral enters the event queue in the
    // cycle in which it is decided. While the memory link is down every
    // query is lost and its deferral dropped, so none waits for a place.
    assign query_place = ({2'b0, queries_in_flight} < query_places) | ~link_ok;

    // Only the operation in the access stage can still write this set after
    // the next read slot, so it is the only one compared.
    assign query_eligible = issue_window & query_valid & reply_room & query_place
                          & ~(access_valid & (access_key[7:0] == query_key[7:0]));

    assign command_eligible = issue_window & command_full & ~command_issued
                            & ~(access_valid & (access_key[7:0] == command_set));

    assign grant_command = command_eligible & (prefer_command | ~query_eligible);
    assign grant_query   = query_eligible & ~grant_command;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prefer_command <= 1'b0;
        end else if (grant_command || grant_query) begin
            prefer_command <= !grant_command;
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline stages
    // ------------------------------------------------------------------------
    // An operation issued for read slot R drives the macros in R, registers
    // the read data at the end of R + 1, is checked in R + 2 and decided in
    // R + 3, which is also its write slot. The stages never stall.
    logic        issue_valid;
    logic        issue_query;
    logic [1:0]  issue_op;
    logic        issue_cfg;
    logic [2:0]  issue_id;
    logic        issue_write;
    logic [31:0] issue_key;
    logic [1:0]  issue_way;

    logic [1:0]  access_op;
    logic        access_cfg;
    logic [2:0]  access_id;
    logic        access_write;
    logic [1:0]  access_way;

    logic        check_valid;
    logic        check_query;
    logic [1:0]  check_op;
    logic        check_cfg;
    logic [2:0]  check_id;
    logic        check_write;
    logic [31:0] check_key;
    logic [1:0]  check_way;

    logic [255:0] check_raw;

    logic [1:0]  decide_op;
    logic        decide_cfg;
    logic [2:0]  decide_id;
    logic        decide_write;
    logic [31:0] decide_key;
    logic [1:0]  decide_way;
    logic [63:0] decide_word [4];
    logic [3:0]  decide_match;
    logic [3:0]  decide_single;
    logic [3:0]  decide_double;
    logic        decide_tm_hit;
    logic        decide_command_write;

    // Stage valids
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid          <= 1'b0;
            access_valid         <= 1'b0;
            check_valid          <= 1'b0;
            decide_valid         <= 1'b0;
            decide_command_write <= 1'b0;
        end else begin
            issue_valid          <= grant_command | grant_query;
            access_valid         <= issue_valid;
            check_valid          <= access_valid;
            decide_valid         <= check_valid;
            decide_command_write <= check_valid & ~check_query & check_op[0];
        end
    end

    // Issue register
    always_ff @(posedge clk) begin
        if (grant_query) begin
            issue_query <= 1'b1;
            issue_op    <= OP_LOOKUP;
            issue_id    <= query_id;
            issue_write <= query_write;
            issue_key   <= query_key;
        end else begin
            issue_query <= 1'b0;
            issue_op    <= command_op;
            issue_id    <= 3'd0;
            issue_write <= 1'b0;
            issue_key   <= {command_payload[23:0], command_set};
        end
        issue_cfg <= command_cfg;
        issue_way <= command_way;
    end

    // Macro read cycle
    always_ff @(posedge clk) begin
        access_query <= issue_query;
        access_op    <= issue_op;
        access_cfg   <= issue_cfg;
        access_id    <= issue_id;
        access_write <= issue_write;
        access_key   <= issue_key;
        access_way   <= issue_way;
    end

    // Read data register
    always_ff @(posedge clk) begin
        check_query <= access_query;
        check_op    <= access_op;
        check_cfg   <= access_cfg;
        check_id    <= access_id;
        check_write <= access_write;
        check_key   <= access_key;
        check_way   <= access_way;
        check_raw   <= mac_rdata;
    end

    // ------------------------------------------------------------------------
    // Correction, tag compare and transaction match
    // ------------------------------------------------------------------------
    logic [56:0] decoded [4];
    logic [3:0]  unused_error;
    logic [3:0]  decoded_single;
    logic [3:0]  decoded_double;
    logic [3:0]  way_match;

    assign tm_key = check_key;

    for (genvar w = 0; w < 4; w++) begin : g_decode
        secded_dec57 u_decode (
            .code   (check_raw[64*w +: 64]),
            .data   (decoded[w]),
            .error  (unused_error[w]),
            .single (decoded_single[w]),
            .double (decoded_double[w])
        );

        assign way_match[w] = ~decoded_double[w]
                            & (decoded[w][26:24] != 3'd0)
                            & (decoded[w][23:0] == check_key[31:8]);
    end

    always_ff @(posedge clk) begin
        decide_query  <= check_query;
        decide_op     <= check_op;
        decide_cfg    <= check_cfg;
        decide_id     <= check_id;
        decide_write  <= check_write;
        decide_key    <= check_key;
        decide_way    <= check_way;
        decide_match  <= way_match;
        decide_single <= decoded_single;
        decide_double <= decoded_double;
        decide_tm_hit <= tm_hit;
        for (int w = 0; w < 4; w++) begin
            if (check_op == OP_RAW_READ) begin
                decide_word[w] <= check_raw[64*w +: 64];
            end else begin
                decide_word[w] <= {7'd0, decoded[w]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------
    logic       decide_lookup;
    logic       any_double;
    logic       hit;
    logic [1:0] hit_way;
    logic [2:0] hit_state;
    logic       answer_fast;
    logic       answer_defer;

    assign decide_lookup = decide_valid & (decide_op == OP_LOOKUP);
    assign any_double    = |decide_double;
    assign hit           = |decide_match;

    always_comb begin
        hit_way = 2'd0;
        for (int w = 3; w >= 0; w--) begin
            if (decide_match[w]) begin
                hit_way = 2'(w);
            end
        end
    end

    assign hit_state = decide_word[hit_way][26:24];

    assign answer_fast = decide_valid & decide_query & ~any_double & ~decide_tm_hit
                       & (~hit | ((hit_state == STATE_SHARED) & ~decide_write));
    assign answer_defer = decide_valid & decide_query & ~answer_fast;

    assign fatal = decide_lookup & any_double;

    // ------------------------------------------------------------------------
    // Command results
    // ------------------------------------------------------------------------
    assign res_valid         = decide_valid & ~decide_query
                             & ((decide_op == OP_LOOKUP) | (decide_op == OP_RAW_READ));
    assign res_cfg           = decide_cfg;
    assign res_hit           = hit;
    assign res_way           = hit_way;
    assign res_uncorrectable = any_double;
    assign res_raw           = decide_word[decide_way];

    for (genvar w = 0; w < 4; w++) begin : g_result
        assign res_live[w]             = (decide_word[w][26:24] != 3'd0);
        assign res_tags[24*w +: 24]    = decide_word[w][23:0];
        assign res_states[3*w +: 3]    = decide_word[w][26:24];
        assign res_owners[6*w +: 6]    = decide_word[w][32:27];
        assign res_sharers[16*w +: 16] = decide_word[w][48:33];
    end

    // Writes retire the command buffer in their write slot
    assign command_retire = decide_command_write;

    // ------------------------------------------------------------------------
    // Write slot
    // ------------------------------------------------------------------------
    logic [3:0]  write_enable;
    logic [63:0] corrected [4];
    logic [63:0] write_word [4];

    for (genvar w = 0; w < 4; w++) begin : g_write
        assign write_enable[w] = (decide_lookup & decide_single[w])
                               | (decide_command_write & (decide_way == 2'(w)));

        secded_enc57 u_encode (
            .data (decide_word[w][56:0]),
            .code (corrected[w])
        );

        assign write_word[w] = decide_command_write ? command_payload : corrected[w];
    end

    // ------------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------------
    // The clear writes the all-zero codeword, which decodes without error as
    // an invalid entry.
    always_comb begin
        if (!ready) begin
            mac_ce    = 4'hf;
            mac_we    = 4'hf;
            mac_addr  = {4{clear_set}};
            mac_wdata = '0;
        end else if (read_slot) begin
            for (int w = 0; w < 4; w++) begin
                mac_ce[w] = issue_valid & ((issue_op == OP_LOOKUP) | ((issue_op == OP_RAW_READ) & (issue_way == 2'(w))));
            end
            mac_we    = 4'h0;
            mac_addr  = {4{issue_key[7:0]}};
            mac_wdata = '0;
        end else begin
            mac_ce    = decide_valid ? write_enable : 4'h0;
            mac_we    = decide_valid ? write_enable : 4'h0;
            mac_addr  = {4{decide_key[7:0]}};
            mac_wdata = {write_word[3], write_word[2], write_word[1], write_word[0]};
        end
    end

    // ------------------------------------------------------------------------
    // Fast replies and deferrals
    // ------------------------------------------------------------------------
    // A fast reply goes straight out when its queue is empty and the
    // receiver is ready, otherwise it waits in the queue. Issue leaves room
    // for every query in flight, so the queue cannot overflow. A fast reply
    // keeps the memory queue's write count of its decision cycle, which
    // orders it against the engine's memory commands.
    logic        fast_waiting;
    logic [37:0] fast_head;

    dir_queue #(
        .WIDTH (38),
        .DEPTH (REPLY_DEPTH)
    ) u_fast_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (answer_fast & (fast_waiting | ~fp_ready)),
        .push_data ({memq_written, decide_id, decide_key}),
        .pop       (fp_ready),
        .head      (fast_head),
        .not_empty (fast_waiting),
        .count     (fast_count)
    );

    assign fp_valid = fast_waiting | answer_fast;
    assign fp_id    = fast_waiting ? fast_head[34:32] : decide_id;
    assign fp_key   = fast_waiting ? fast_head[31:0] : decide_key;
    assign fp_order = fast_waiting ? fast_head[37:35] : memq_written;

    assign df_valid = answer_defer;
    assign df_id    = decide_id;
    assign df_write = decide_write;
    assign df_key   = decide_key;

endmodule
