// ============================================================================
// mif_tx.sv : memory requests and query replies to the controller
// ============================================================================
module mif_tx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Memory request port
    output logic         mem_req_valid,
    input  logic         mem_req_ready,
    output logic [127:0] mem_req_data,

    // Link and epoch
    input  logic         link_ok,
    input  logic         peer_up,
    input  logic [3:0]   epoch,

    // Memory queue, commands and engine replies
    input  logic         cmd_valid,
    input  logic [16:0]  cmd_data,
    output logic         cmd_take,
    output logic         cmd_done,
    output logic         cmd_rewind,
    input  logic [16:0]  cmd_oldest,
    input  logic         cmd_first,
    input  logic [2:0]   cmd_taken,

    // Fast-path replies
    input  logic         fp_valid,
    output logic         fp_ready,
    input  logic [2:0]   fp_id,
    input  logic [31:0]  fp_key,
    input  logic [2:0]   fp_order,

    // Query table
    input  logic [7:0]   qid_live,
    input  logic [7:0]   qid_tags,
    input  logic [255:0] qid_keys,
    output logic         reply_valid,
    output logic [2:0]   reply_qid,
    output logic         reply_dropped,

    // Packet-buffer reads
    output logic         rd_valid,
    output logic [6:0]   rd_row,
    output logic [1:0]   rd_flit,
    input  logic         rd_ready,
    input  logic         rd_rvalid,
    input  logic [127:0] rd_rdata,

    // Row release
    output logic         free_valid,
    output logic [6:0]   free_row
);

    localparam int FLIT_DEPTH = 6;
    localparam int DESC_DEPTH = 2;

    localparam logic [3:0] KIND_REPLY = 4'd3;

    // ========================================================================
    // Link drop
    // ========================================================================
    // As on the router side, the flits chosen before a drop are discarded
    // and the queue starts again from its oldest command not yet taken.
    logic link_was_ok;
    logic flushing;
    logic discard;
    logic idle;

    assign discard = flushing || !link_ok;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_was_ok <= 1'b0;
            flushing    <= 1'b0;
        end else begin
            link_was_ok <= link_ok;
            flushing    <= ((link_was_ok && !link_ok) || flushing) && !idle;
        end
    end

    // ========================================================================
    // Packet choice and flit descriptors
    // ========================================================================
    // A descriptor names one flit: {reply, queued, epoch, header, last,
    // flit, row}. Only one reply is in flight at a time, held in the reply
    // register.
    logic        desc_push;
    logic [13:0] desc_in;
    logic        desc_pop;
    logic        desc_valid;
    logic [13:0] desc_head;
    logic [1:0]  desc_count;
    logic        desc_space;

    logic        gen_active;
    logic [6:0]  gen_drow;
    logic [1:0]  gen_index;

    logic        reply_claimed;
    logic [2:0]  reply_id;
    logic [31:0] reply_key;
    logic        choose;
    logic        engine_reply;
    logic [2:0]  engine_id;
    logic        engine_tag;
    logic        engine_stale;
    logic        fp_live;
    logic        fp_due;
    logic        engine_live;
    logic        reply_fast;
    logic        flit_valid;
    logic        read_back;
    logic        reply_back;

    assign desc_space   = (desc_count != 2'(DESC_DEPTH));
    assign choose       = !gen_active && desc_space && link_ok && !flushing;
    assign engine_reply = cmd_data[16];
    assign engine_id    = cmd_data[2:0];
    assign engine_tag   = cmd_data[4];
    assign fp_live      = qid_live[fp_id];
    assign engine_live  = qid_live[engine_id] && (qid_tags[engine_id] == engine_tag);

    // A fast-path reply carries the memory queue's write count of its
    // decision cycle. It is due once every command queued before that
    // cycle has been taken, and from then on it goes ahead of the queue.
    assign fp_due = (fp_order == cmd_taken);

    // A fast-path reply goes straight to the port register when nothing is
    // queued ahead of it, which keeps the query decision within its budget.
    logic port_free;
    logic bypass_open;
    logic bypass;

    assign port_free   = !mem_req_valid || mem_req_ready;
    assign bypass_open = fp_valid && fp_live && fp_due && choose && !reply_claimed
                      && !desc_valid && !flit_valid && !read_back && !reply_back;
    assign bypass      = bypass_open && port_free;

    // Replies to queries lost with the link are dropped, and so are engine
    // replies whose qid has been reused since. Engine replies come through
    // the memory queue, so none overtakes a write sent before it. A dropped
    // engine reply leaves the queue at once, so it waits until it is the
    // oldest command there.
    logic cmd_drop;

    always_comb begin
        fp_ready     = 1'b0;
        cmd_take     = 1'b0;
        cmd_drop     = 1'b0;
        engine_stale = 1'b0;
        reply_valid  = 1'b0;
        reply_qid   = fp_id;
        reply_fast  = 1'b0;
        desc_push   = 1'b0;
        desc_in     = '0;
        if (!link_ok) begin
            fp_ready = 1'b1;
        end
        if (gen_active) begin
            desc_push = desc_space;
            desc_in   = {1'b0, 1'b1, 1'b0, 1'b0, gen_index == 2'd3, gen_index, gen_drow};
        end else if (!link_ok) begin
            cmd_take     = cmd_valid && engine_reply && cmd_first;
            cmd_drop     = cmd_valid && engine_reply && cmd_first;
            engine_stale = cmd_valid && engine_reply && cmd_first;
        end else if (bypass) begin
            fp_ready    = 1'b1;
            reply_valid = 1'b1;
            reply_fast  = 1'b1;
        end else if (choose && fp_valid && !fp_live) begin
            fp_ready = 1'b1;
        end else if (choose && fp_valid && fp_due) begin
            fp_ready = !reply_claimed;
            if (!reply_claimed) begin
                reply_valid = 1'b1;
                reply_fast  = 1'b1;
                desc_push   = 1'b1;
                desc_in     = {1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 2'd0, 7'd0};
            end
        end else if (choose && cmd_valid && engine_reply) begin
            cmd_take     = engine_live ? !reply_claimed : cmd_first;
            cmd_drop     = !engine_live && cmd_first;
            engine_stale = !engine_live && cmd_first;
            reply_qid    = engine_id;
            if (engine_live && !reply_claimed) begin
                reply_valid = 1'b1;
                desc_push   = 1'b1;
                desc_in     = {1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 2'd0, 7'd0};
            end
        end else if (choose && cmd_valid) begin
            cmd_take  = 1'b1;
            desc_push = 1'b1;
            desc_in   = {1'b0, 1'b1, !cmd_data[14], 1'b1, !cmd_data[14], 2'd0, cmd_data[6:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gen_active <= 1'b0;
            gen_index  <= 2'd0;
        end else if ((gen_active && desc_space) || cmd_take) begin
            gen_index  <= gen_active ? gen_index + 2'd1 : 2'd0;
            gen_active <= gen_active ? (gen_index != 2'd3) : cmd_data[14];
        end
    end

    always_ff @(posedge clk) begin
        if (!gen_active && cmd_take) begin
            gen_drow <= cmd_data[13:7];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reply_dropped <= 1'b0;
        end else begin
            reply_dropped <= engine_stale;
        end
    end

    always_ff @(posedge clk) begin
        if (reply_valid) begin
            reply_id  <= reply_qid;
            reply_key <= reply_fast ? fp_key : qid_keys[32*engine_id +: 32];
        end
    end

    ni_fifo #(
        .WIDTH (14),
        .DEPTH (DESC_DEPTH)
    ) u_desc (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .flush      (1'b0),
        .push       (desc_push),
        .push_data  (desc_in),
        .pop        (desc_pop),
        .valid      (desc_valid),
        .head       (desc_head),
        .count      (desc_count),
        .count_next (),
        .head_next  ()
    );

    // ========================================================================
    // Packet-buffer reads
    // ========================================================================
    logic       head_reply;
    logic       head_epoch;
    logic [2:0] head_side;
    logic       flit_space;
    logic [2:0] flit_count;
    logic       epoch_back;
    logic [2:0] side_back;
    logic       granted;

    assign head_reply = desc_head[13];
    assign head_epoch = desc_head[11];
    assign head_side  = {desc_head[12], desc_head[10:9]};

    assign flit_space = ({1'b0, flit_count} + {3'd0, read_back} + {3'd0, reply_back}) < 4'(FLIT_DEPTH);

    assign rd_valid = desc_valid && !discard && !head_reply && flit_space;
    assign rd_row   = desc_head[6:0];
    assign rd_flit  = desc_head[8:7];

    assign granted  = desc_valid && !discard && flit_space && (head_reply || rd_ready);
    assign desc_pop = granted || (desc_valid && discard);

    always_ff @(posedge clk) begin
        if (granted) begin
            side_back <= head_side;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_back     <= 1'b0;
            reply_back    <= 1'b0;
            epoch_back    <= 1'b0;
            reply_claimed <= 1'b0;
        end else begin
            read_back  <= granted && !head_reply;
            reply_back <= granted && head_reply;
            epoch_back <= granted && head_epoch;
            if (desc_push && desc_in[13]) begin
                reply_claimed <= 1'b1;
            end else if (reply_back || (desc_valid && discard && head_reply)) begin
                reply_claimed <= 1'b0;
            end
        end
    end

    assign idle = !gen_active && !desc_valid && !read_back && !reply_back;

    // ========================================================================
    // Sent packets and row release
    // ========================================================================
    // A flit counts as sent when the controller takes it while its peer is
    // up. The header of a queued packet takes its command out of the queue,
    // and the rows are released once the packet has left or a drop has cut
    // it.
    logic        port_queued;
    logic        port_first;
    logic        port_last;
    logic        taken;
    logic        header_taken;
    logic        partial;
    logic        partial_free;
    logic [6:0]  partial_row;

    assign taken        = mem_req_valid && mem_req_ready && peer_up;
    assign header_taken = taken && port_queued && port_first;
    assign cmd_done     = header_taken || cmd_drop;
    assign cmd_rewind   = discard;

    // A row is released a cycle after the event that frees it, which keeps
    // the port out of the row pool's timing.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_valid <= 1'b0;
            partial    <= 1'b0;
        end else if (header_taken) begin
            free_valid <= cmd_oldest[15] && !cmd_oldest[16];
            partial    <= cmd_oldest[14] && !cmd_oldest[16];
        end else if (partial && ((taken && port_last) || discard)) begin
            free_valid <= partial_free;
            partial    <= 1'b0;
        end else begin
            free_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (header_taken) begin
            free_row     <= cmd_oldest[6:0];
            partial_row  <= cmd_oldest[13:7];
            partial_free <= cmd_oldest[15];
        end else if (partial && ((taken && port_last) || discard)) begin
            free_row <= partial_row;
        end
    end

    // ========================================================================
    // Flit FIFO and port register
    // ========================================================================
    logic [127:0] reply_flit;
    logic [127:0] read_flit;
    logic         flit_push;
    logic [130:0] flit_head;
    logic         load_port;

    assign reply_flit = {24'd0, reply_key, 8'd0, 56'd0, reply_id, 1'b0, KIND_REPLY};

    // A read request carries the epoch at the time it is sent
    always_comb begin
        read_flit = rd_rdata;
        if (epoch_back) begin
            read_flit[18:15] = epoch;
        end
    end

    // A write goes to the port only once all five of its flits are in the
    // FIFO. Engine loads can take the packet-buffer reads for any number of
    // cycles, and this way they delay the header instead of leaving a gap
    // inside the write.
    logic head_write;
    logic start_ok;

    assign head_write = flit_head[129] && !flit_head[128];
    assign start_ok   = !head_write || (flit_count >= 3'd5);
    assign flit_push   = !discard && ((read_back && rd_rvalid) || reply_back);
    assign load_port   = flit_valid && start_ok && (!mem_req_valid || mem_req_ready) && !discard;

    ni_fifo #(
        .WIDTH (131),
        .DEPTH (FLIT_DEPTH),
        .GATED (1'b1)
    ) u_flits (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .flush      (discard),
        .push       (flit_push),
        .push_data  ({side_back, reply_back ? reply_flit : read_flit}),
        .pop        (load_port),
        .valid      (flit_valid),
        .head       (flit_head),
        .count      (flit_count),
        .count_next (),
        .head_next  ()
    );

    // The port is emptied in the cycle after the peer falls, a cycle ahead
    // of the drop, so no request is offered to a controller that has just
    // seen the link go down and may already see it up again.
    always_ff @(posedge clk) begin
        if (!rst_n || discard || !peer_up) begin
            mem_req_valid <= 1'b0;
        end else if (load_port || bypass) begin
            mem_req_valid <= 1'b1;
        end else if (mem_req_ready) begin
            mem_req_valid <= 1'b0;
        end
    end

    // The controller's ready only enables the port register, and the data
    // choice is made without it.
    always_ff @(posedge clk) begin
        if (load_port || bypass) begin
            port_queued  <= !bypass_open && flit_head[130];
            port_first   <= bypass_open || flit_head[129];
            port_last    <= bypass_open || flit_head[128];
            mem_req_data <= bypass_open ? {24'd0, fp_key, 8'd0, 56'd0, fp_id, 1'b0, KIND_REPLY} : flit_head[127:0];
        end
    end

endmodule
