// ============================================================================
// mif_rx.sv : memory responses, read data and query intake
// ============================================================================
module mif_rx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Memory response port
    input  logic         mem_rsp_valid,
    output logic         mem_rsp_ready,
    input  logic [127:0] mem_rsp_data,
    output logic         mem_link_up,
    input  logic         mem_peer_up,

    // Link state and epoch
    input  logic         dir_ready,
    input  logic [3:0]   epoch,
    output logic         link_ok,

    // Read-data writes to the packet buffer
    output logic         wr_valid,
    output logic [6:0]   wr_row,
    output logic [1:0]   wr_flit,
    output logic [127:0] wr_data,
    input  logic         wr_ready,

    // Read-data events
    output logic         event_valid,
    input  logic         event_room,
    output logic [6:0]   event_row,
    output logic         unwritten,

    // Queries to the directory
    output logic         q_valid,
    input  logic         q_ready,
    output logic [2:0]   q_id,
    output logic         q_write,
    output logic [31:0]  q_key,
    input  logic         fp_taken,
    input  logic         df_taken,

    // Query table
    input  logic         reply_valid,
    input  logic [2:0]   reply_qid,
    output logic [7:0]   qid_live,
    output logic [7:0]   qid_tags,
    output logic [255:0] qid_keys,

    // Dropped read data
    output logic         read_dropped
);

    localparam logic [3:0] KIND_READ  = 4'd1;
    localparam logic [3:0] KIND_QUERY = 4'd4;

    // ========================================================================
    // Link state
    // ========================================================================
    // After a drop the link stays down until the directory has passed on
    // every query taken before it, so no old query is answered once the
    // controller may reuse its qid, and until read data whose last flit was
    // taken before it is written, because its event is already queued. The
    // link stays down for a cycle after that write, so that the flits taken
    // behind the read data are flushed.
    logic       peer_up;
    logic       link_was_ok;
    logic       link_fall;
    logic [3:0] in_directory;
    logic [3:0] in_directory_next;
    logic       settling;
    logic       settling_next;
    logic       query_taken;
    logic       pending;
    logic       pending_next;

    always_comb begin
        in_directory_next = in_directory;
        if (query_taken) begin
            in_directory_next = in_directory_next + 4'd1;
        end
        if (fp_taken) begin
            in_directory_next = in_directory_next - 4'd1;
        end
        if (df_taken) begin
            in_directory_next = in_directory_next - 4'd1;
        end
    end

    assign link_ok       = mem_link_up && peer_up;
    assign link_fall     = link_was_ok && !link_ok;
    assign settling_next = (link_fall || settling) && ((in_directory_next != 4'd0) || pending_next || pending);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            peer_up      <= 1'b0;
            mem_link_up  <= 1'b0;
            link_was_ok  <= 1'b0;
            settling     <= 1'b0;
            in_directory <= 4'd0;
        end else begin
            peer_up      <= mem_peer_up;
            mem_link_up  <= dir_ready && !settling_next;
            link_was_ok  <= link_ok;
            settling     <= settling_next;
            in_directory <= in_directory_next;
        end
    end

    // ========================================================================
    // Read data at the port
    // ========================================================================
    // Read data arrives when the port takes its last flit, and its event is
    // queued two cycles later, as a receive event is. The last flit is taken
    // only while a MEM_DATA place is free. Read data ends at most once in
    // five cycles, so the event row is held until the event is queued.
    logic       taken;
    logic       take_read;
    logic [1:0] take_index;
    logic       take_drop;
    logic [6:0] take_row;
    logic       take_last;
    logic       last_next;
    logic       last_taken;

    assign taken     = mem_rsp_valid && mem_rsp_ready && link_ok;
    assign take_last = taken && take_read && (take_index == 2'd3) && !take_drop;
    assign last_next = take_read && (taken ? (take_index == 2'd2) : (take_index == 2'd3));

    always_ff @(posedge clk) begin
        if (!rst_n || !link_ok) begin
            take_read  <= 1'b0;
            take_index <= 2'd0;
        end else if (taken) begin
            if (!take_read) begin
                take_read  <= (mem_rsp_data[3:0] == KIND_READ);
                take_index <= 2'd0;
            end else begin
                take_read  <= (take_index != 2'd3);
                take_index <= take_index + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (taken && !take_read && (mem_rsp_data[3:0] == KIND_READ)) begin
            take_drop <= (mem_rsp_data[18:15] != epoch);
            take_row  <= mem_rsp_data[14:8];
        end
        if (take_last) begin
            event_row <= take_row;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_taken  <= 1'b0;
            event_valid <= 1'b0;
        end else begin
            last_taken  <= take_last;
            event_valid <= last_taken;
        end
    end

    // ========================================================================
    // Port register and skid
    // ========================================================================
    // The response port register is the tail of a two-flit FIFO, the head
    // being written and one skid flit. While the FIFO is empty the port
    // register itself is the head, to keep queries fast. Ready is
    // registered, so it falls as soon as the skid is needed and one more
    // flit can still arrive. Each flit carries the epoch check of the read
    // header it may be, made when it is taken.
    logic         flow_ok;
    logic         in_valid;
    logic [128:0] in_data;
    logic         in_direct;
    logic         in_move;
    logic         in_valid_next;
    logic         queued;
    logic [128:0] queued_head;
    logic         head_valid;
    logic [128:0] head;
    logic         head_pop;
    logic [1:0]   held;
    logic [1:0]   held_next;

    // Read data kept across a drop still moves to the buffer
    assign flow_ok       = link_ok || pending;
    assign in_direct     = in_valid && !queued;
    assign in_move       = in_valid && (held != 2'd2) && !(in_direct && head_pop) && flow_ok;
    assign in_valid_next = taken || (flow_ok && in_valid && !in_move && !(in_direct && head_pop));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid      <= 1'b0;
            mem_rsp_ready <= 1'b0;
        end else begin
            in_valid      <= in_valid_next;
            mem_rsp_ready <= dir_ready && mem_peer_up && !settling_next
                             && (({1'b0, held_next} + {2'd0, in_valid_next}) <= 3'd2)
                             && (event_room || !last_next);
        end
    end

    always_ff @(posedge clk) begin
        if (mem_rsp_valid && mem_rsp_ready) begin
            in_data <= {(mem_rsp_data[18:15] != epoch), mem_rsp_data};
        end
    end

    ni_fifo #(
        .WIDTH (129),
        .DEPTH (2),
        .GATED (1'b1)
    ) u_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .flush      (!flow_ok),
        .push       (in_move),
        .push_data  (in_data),
        .pop        (head_pop && queued),
        .valid      (queued),
        .head       (queued_head),
        .count      (held),
        .count_next (held_next),
        .head_next  ()
    );

    assign head_valid = queued || in_valid;
    assign head       = queued ? queued_head : in_data;

    // ========================================================================
    // Packet state
    // ========================================================================
    logic       in_read;
    logic       read_drop;
    logic [1:0] read_index;
    logic [6:0] read_row;
    logic [3:0] kind;
    logic       is_query;
    logic       last;

    assign kind     = head[3:0];
    assign is_query = head_valid && !in_read && (kind == KIND_QUERY) && link_ok;
    assign last     = (read_index == 2'd3);

    // Writes of read data
    assign wr_valid = head_valid && in_read && !read_drop && flow_ok;
    assign wr_row   = read_row;
    assign wr_flit  = read_index;
    assign wr_data  = head[127:0];

    // Queries
    assign q_valid     = is_query;
    assign q_id        = head[7:5];
    assign q_write     = head[20];
    assign q_key       = head[103:72];
    assign query_taken = q_valid && q_ready;

    always_comb begin
        head_pop = 1'b0;
        if (head_valid && (link_ok || (pending && in_read))) begin
            if (!in_read) begin
                head_pop = (kind != KIND_QUERY) || q_ready;
            end else if (read_drop) begin
                head_pop = 1'b1;
            end else begin
                head_pop = wr_valid && wr_ready;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !flow_ok) begin
            in_read    <= 1'b0;
            read_index <= 2'd0;
        end else if (head_pop) begin
            if (!in_read) begin
                in_read    <= (kind == KIND_READ);
                read_index <= 2'd0;
            end else begin
                in_read    <= !last;
                read_index <= read_index + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (head_pop && !in_read && (kind == KIND_READ)) begin
            read_row  <= head[14:8];
            read_drop <= head[128];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_dropped <= 1'b0;
        end else begin
            read_dropped <= head_pop && !in_read && (kind == KIND_READ) && head[128];
        end
    end

    // ========================================================================
    // Read data not yet written
    // ========================================================================
    // At most one read data can be taken whole and not yet written, the
    // newest. Its event is held back in the engine's queue until the write
    // of its last flit.
    assign pending_next = take_last || (pending && !(wr_valid && wr_ready && last));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else begin
            pending <= pending_next;
        end
    end

    assign unwritten = pending && !last_taken;

    // ========================================================================
    // Query table
    // ========================================================================
    for (genvar q = 0; q < 8; q++) begin : g_query
        logic load;
        logic gclk;
        logic [31:0] key;

        assign load = query_taken && (q_id == 3'(q));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gclk        (gclk)
        );

        always_ff @(posedge gclk) begin
            key <= q_key;
        end

        assign qid_keys[32*q +: 32] = key;

        // The tag survives a link drop, so a reply that the engine writes
        // for a lost query no longer matches once the qid is reused. It
        // starts at one, so the first query on a qid carries zero.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                qid_tags[q] <= 1'b1;
            end else if (load) begin
                qid_tags[q] <= !qid_tags[q];
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n || !link_ok) begin
                qid_live[q] <= 1'b0;
            end else if (load) begin
                qid_live[q] <= 1'b1;
            end else if (reply_valid && (reply_qid == 3'(q))) begin
                qid_live[q] <= 1'b0;
            end
        end
    end

endmodule
