// ============================================================================
// ni_tx.sv : flit transmit with credits, prefetch and collector arming
// ============================================================================
module ni_tx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Router transmit port
    output logic         net_tx_valid,
    input  logic         net_tx_ready,
    output logic [1:0]   net_tx_vc,
    output logic [127:0] net_tx_flit,
    input  logic [2:0]   net_tx_credit,

    // Link and node
    input  logic         link_ok,
    input  logic         peer_up,
    input  logic [5:0]   node,

    // Transmit command queues, one per channel
    input  logic [2:0]   cmd_valid,
    input  logic [50:0]  cmd_data,
    output logic [2:0]   cmd_take,
    output logic [2:0]   cmd_done,
    output logic         cmd_rewind,
    input  logic [50:0]  cmd_oldest,

    // Configuration responses
    input  logic         rsp_valid,
    input  logic [127:0] rsp_flit,
    output logic         rsp_ready,

    // Packet-buffer reads
    output logic         rd_valid,
    output logic [6:0]   rd_row,
    output logic [1:0]   rd_flit,
    input  logic         rd_ready,
    input  logic         rd_rvalid,
    input  logic [127:0] rd_rdata,

    // Ack collector
    output logic         arm_valid,
    output logic [5:0]   arm_entry,
    output logic [6:0]   arm_count,

    // Row release
    output logic         free_valid,
    output logic [6:0]   free_row
);

    localparam int FLIT_DEPTH = 4;
    localparam int DESC_DEPTH = 2;

    // ========================================================================
    // Link drop
    // ========================================================================
    // After a drop every flit already chosen is discarded and no packet
    // starts until the pipeline is empty, so no tail of an old packet
    // follows the next link-up. The queues start again from the oldest
    // command whose header was not taken.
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
    // Credits
    // ========================================================================
    logic [2:0]  credit_in;
    logic [23:0] credit;
    logic [2:0]  debit;
    logic        debit_two;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_in <= 3'b000;
        end else begin
            credit_in <= net_tx_credit;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_credit
        always_ff @(posedge clk) begin
            if (!rst_n || !link_ok) begin
                credit[8*c +: 8] <= 8'd0;
            end else begin
                credit[8*c +: 8] <= credit[8*c +: 8] + {7'd0, credit_in[c]} - (debit[c] ? (debit_two ? 8'd2 : 8'd1) : 8'd0);
            end
        end
    end

    // ========================================================================
    // Packet choice and flit descriptors
    // ========================================================================
    // A descriptor names one flit: {response, arm, header, last, vc, flit,
    // row}. The header descriptor of a packet is made in the cycle it is
    // chosen, and its data descriptors in the four cycles after.
    logic        desc_push;
    logic [14:0] desc_in;
    logic        desc_pop;
    logic        desc_valid;
    logic [14:0] desc_head;
    logic [1:0]  desc_count;
    logic        desc_space;

    logic        gen_active;
    logic [1:0]  gen_vc;
    logic [6:0]  gen_drow;
    logic [1:0]  gen_index;
    logic        rsp_claimed;

    logic [2:0]  cmd_ok;
    logic        rsp_ok;
    logic        choose;
    logic [1:0]  pick;
    logic [16:0] pick_cmd;

    assign desc_space = (desc_count != 2'(DESC_DEPTH));
    assign choose     = !gen_active && desc_space && link_ok && !flushing;

    for (genvar c = 0; c < 3; c++) begin : g_ready
        assign cmd_ok[c] = cmd_valid[c] && (credit[8*c +: 8] >= (cmd_data[17*c + 14] ? 8'd2 : 8'd1));
    end

    assign rsp_ok = rsp_valid && !rsp_claimed && (credit[23:16] != 8'd0);

    // Responses and later classes first
    always_comb begin
        pick     = 2'd0;
        pick_cmd = cmd_data[16:0];
        if (cmd_ok[2]) begin
            pick     = 2'd2;
            pick_cmd = cmd_data[50:34];
        end else if (cmd_ok[1]) begin
            pick     = 2'd1;
            pick_cmd = cmd_data[33:17];
        end
    end

    always_comb begin
        cmd_take  = 3'b000;
        debit     = 3'b000;
        debit_two = 1'b0;
        desc_push = 1'b0;
        desc_in   = '0;
        if (gen_active) begin
            desc_push = desc_space;
            desc_in   = {1'b0, 1'b0, 1'b0, gen_index == 2'd3, gen_vc, gen_index, gen_drow};
        end else if (choose && rsp_ok) begin
            debit[2]  = 1'b1;
            desc_push = 1'b1;
            desc_in   = {1'b1, 1'b0, 1'b1, 1'b1, 2'd2, 2'd0, 7'd0};
        end else if (choose && (cmd_ok != 3'b000)) begin
            cmd_take[pick] = 1'b1;
            debit[pick]    = 1'b1;
            debit_two      = pick_cmd[14];
            desc_push      = 1'b1;
            desc_in        = {1'b0, pick_cmd[16], 1'b1, !pick_cmd[14], pick, 2'd0, pick_cmd[6:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gen_active <= 1'b0;
            gen_index  <= 2'd0;
        end else if (gen_active) begin
            if (desc_space) begin
                gen_index  <= gen_index + 2'd1;
                gen_active <= (gen_index != 2'd3);
            end
        end else if (cmd_take != 3'b000) begin
            gen_active <= pick_cmd[14];
            gen_index  <= 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!gen_active && (cmd_take != 3'b000)) begin
            gen_vc   <= pick;
            gen_drow <= pick_cmd[13:7];
        end
    end

    ni_fifo #(
        .WIDTH (15),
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
    logic        head_rsp;
    logic [4:0]  head_side;
    logic        flit_space;
    logic [2:0]  flit_count;
    logic        read_back;
    logic        rsp_back;
    logic [4:0]  side_back;
    logic        granted;

    assign head_rsp  = desc_head[14];
    assign head_side = {desc_head[13:11], desc_head[10:9]};

    assign flit_space = ({1'b0, flit_count} + {3'd0, read_back} + {3'd0, rsp_back}) < 4'(FLIT_DEPTH);

    assign rd_valid = desc_valid && !discard && !head_rsp && flit_space;
    assign rd_row   = desc_head[6:0];
    assign rd_flit  = desc_head[8:7];

    assign granted  = desc_valid && !discard && flit_space && (head_rsp || rd_ready);
    assign desc_pop = granted || (desc_valid && discard);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_back   <= 1'b0;
            rsp_back    <= 1'b0;
            rsp_claimed <= 1'b0;
        end else begin
            read_back <= granted && !head_rsp;
            rsp_back  <= granted && head_rsp;
            if (desc_push && desc_in[14]) begin
                rsp_claimed <= 1'b1;
            end else if (rsp_ready || discard) begin
                rsp_claimed <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (granted) begin
            side_back <= head_side;
        end
    end

    assign idle = !gen_active && !desc_valid && !read_back && !rsp_back;

    // ========================================================================
    // Sent packets and row release
    // ========================================================================
    // A flit counts as sent when the router takes it while its peer is up.
    // The header of a queued packet takes its command out of the queue, and
    // the rows are released once the packet has left or a drop has cut it.
    logic        port_rsp;
    logic        port_arm;
    logic        port_first;
    logic        port_last;
    logic        taken;
    logic        header_taken;
    logic        sent_rsp;
    logic [16:0] sent_command;
    logic        partial;
    logic        partial_free;
    logic [6:0]  partial_row;

    assign taken        = net_tx_valid && net_tx_ready && peer_up;
    assign header_taken = taken && port_first && !port_rsp;
    assign sent_command = cmd_oldest[17*net_tx_vc +: 17];
    assign cmd_rewind   = discard;

    for (genvar c = 0; c < 3; c++) begin : g_done
        assign cmd_done[c] = header_taken && (net_tx_vc == 2'(c));
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sent_rsp <= 1'b0;
        end else begin
            sent_rsp <= taken && port_rsp;
        end
    end

    assign rsp_ready = sent_rsp;

    // A row is released a cycle after the event that frees it, which keeps
    // the port out of the row pool's timing.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_valid <= 1'b0;
            partial    <= 1'b0;
        end else if (header_taken) begin
            free_valid <= sent_command[15];
            partial    <= sent_command[14];
        end else if (partial && ((taken && port_last) || discard)) begin
            free_valid <= partial_free;
            partial    <= 1'b0;
        end else begin
            free_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (header_taken) begin
            free_row     <= sent_command[6:0];
            partial_row  <= sent_command[13:7];
            partial_free <= sent_command[15];
        end else if (partial && ((taken && port_last) || discard)) begin
            free_row <= partial_row;
        end
    end

    // ========================================================================
    // Collector arming
    // ========================================================================
    // The entry is armed when the router takes the header, so a header sent
    // again after a link drop arms it once only. The arm still reaches the
    // collector edges ahead of any ack of that header.
    logic [7:0] arm_groups;
    logic [7:0] arm_members;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arm_valid <= 1'b0;
        end else begin
            arm_valid <= taken && port_arm;
        end
    end

    always_ff @(posedge clk) begin
        if (taken && port_arm) begin
            arm_entry   <= net_tx_flit[31:26];
            arm_groups  <= net_tx_flit[43:36];
            arm_members <= net_tx_flit[51:44];
        end
    end

    txn_ack_count u_ack_count (
        .groups  (arm_groups),
        .members (arm_members),
        .node    (node),
        .count   (arm_count)
    );

    // ========================================================================
    // Flit FIFO and port register
    // ========================================================================
    logic         flit_push;
    logic [133:0] flit_in;
    logic         flit_valid;
    logic [133:0] flit_head;
    logic         load_port;

    assign flit_push = !discard && ((read_back && rd_rvalid) || rsp_back);
    assign flit_in   = {rsp_back, side_back, rsp_back ? rsp_flit : rd_rdata};

    // A run of flits starts only with two in the FIFO, or with the last one
    // of what was chosen, so that a read lost to an engine load later in the
    // run leaves no gap. The router's ready only steers the port register
    // and the FIFO pop.
    logic more_coming;
    logic start_ok;

    assign more_coming = gen_active || desc_valid || read_back || rsp_back;
    assign start_ok    = net_tx_valid || (flit_count >= 3'd2) || !more_coming;
    assign load_port   = flit_valid && start_ok && (!net_tx_valid || net_tx_ready) && !discard;

    ni_fifo #(
        .WIDTH (134),
        .DEPTH (FLIT_DEPTH),
        .GATED (1'b1)
    ) u_flits (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .flush      (discard),
        .push       (flit_push),
        .push_data  (flit_in),
        .pop        (load_port),
        .valid      (flit_valid),
        .head       (flit_head),
        .count      (flit_count),
        .count_next (),
        .head_next  ()
    );

    // The port is emptied in the cycle after the peer falls, a cycle ahead
    // of the drop, so no flit is offered to a router that has just seen the
    // link go down and may already see it up again.
    always_ff @(posedge clk) begin
        if (!rst_n || discard || !peer_up) begin
            net_tx_valid <= 1'b0;
        end else if (load_port) begin
            net_tx_valid <= 1'b1;
        end else if (net_tx_ready) begin
            net_tx_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_port) begin
            port_rsp    <= flit_head[133];
            port_arm    <= flit_head[132];
            port_first  <= flit_head[131];
            port_last   <= flit_head[130];
            net_tx_vc   <= flit_head[129:128];
            net_tx_flit <= flit_head[127:0];
        end
    end

endmodule
