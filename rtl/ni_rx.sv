// ============================================================================
// ni_rx.sv : flit receive, row allocation and event push
// ============================================================================
module ni_rx (
    input  logic         clk,
    input  logic         rst_n,

    // Router receive port
    input  logic         net_rx_valid,
    output logic         net_rx_ready,
    input  logic [1:0]   net_rx_vc,
    input  logic [127:0] net_rx_flit,
    output logic [2:0]   net_rx_credit,
    output logic         net_link_up,
    input  logic         net_peer_up,

    // Link state
    input  logic         dir_ready,
    output logic         link_ok,

    // Configuration packets
    output logic         cfg_valid,
    input  logic         cfg_ready,
    output logic [127:0] cfg_flit,

    // Ack collector
    output logic         ack_valid,
    output logic [5:0]   ack_entry,
    output logic [3:0]   ack_epoch,

    // Row pools
    output logic         alloc_valid,
    output logic [1:0]   alloc_pool,
    input  logic [6:0]   alloc_row,
    input  logic         alloc_ok,
    output logic [1:0]   free_valid,
    output logic [13:0]  free_row,
    input  logic [17:0]  pool_free_count,
    input  logic [8:0]   pool_freed,

    // Packet-buffer writes
    output logic         wr_valid,
    output logic [6:0]   wr_row,
    output logic [1:0]   wr_flit,
    output logic [127:0] wr_data,

    // Receive events
    output logic         event_valid,
    output logic [1:0]   event_class,
    output logic [6:0]   event_hrow,
    output logic [6:0]   event_drow,
    output logic         event_data
);

    localparam logic [4:0] TYPE_ACK    = 5'h12;
    localparam logic [4:0] TYPE_CFG_WR = 5'h1E;
    localparam logic [4:0] TYPE_CFG_RD = 5'h1F;

    function automatic logic is_cfg(input logic [4:0] kind);
        return (kind == TYPE_CFG_WR) || (kind == TYPE_CFG_RD);
    endfunction

    // ========================================================================
    // Link state
    // ========================================================================
    logic peer_up;
    logic link_was_ok;
    logic link_rise;
    logic link_fall;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            peer_up     <= 1'b0;
            net_link_up <= 1'b0;
            link_was_ok <= 1'b0;
        end else begin
            peer_up     <= net_peer_up;
            net_link_up <= dir_ready;
            link_was_ok <= link_ok;
        end
    end

    assign link_ok   = net_link_up && peer_up;
    assign link_rise = link_ok && !link_was_ok;
    assign link_fall = !link_ok && link_was_ok;

    // ========================================================================
    // Port register
    // ========================================================================
    // A configuration packet waits here for the configuration unit. Ready is
    // dropped in the same edge that takes it, so no second flit can follow
    // before the port register is free again.
    logic         in_valid;
    logic [1:0]   in_vc;
    logic [127:0] in_flit;
    logic         in_cfg;
    logic         in_hold;
    logic         taken;
    logic         expect_data_next;
    logic         in_cfg_next;

    assign taken   = net_rx_valid && net_rx_ready;
    assign in_hold = in_cfg && !cfg_ready && link_ok;

    assign in_cfg_next = in_hold || (taken && !expect_data_next && is_cfg(net_rx_flit[4:0]));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid     <= 1'b0;
            in_cfg       <= 1'b0;
            net_rx_ready <= 1'b0;
        end else begin
            in_valid     <= taken || in_hold;
            in_cfg       <= in_cfg_next;
            net_rx_ready <= dir_ready && net_peer_up && !in_cfg_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!in_hold) begin
            in_vc   <= net_rx_vc;
            in_flit <= net_rx_flit;
        end
    end

    assign cfg_valid = in_valid && in_cfg && link_ok;
    assign cfg_flit  = in_flit;

    // ========================================================================
    // Packet state
    // ========================================================================
    logic       in_packet;
    logic       packet_drop;
    logic [1:0] packet_vc;
    logic [1:0] packet_count;
    logic [6:0] packet_hrow;
    logic [6:0] packet_drow;

    logic       flit_valid;
    logic       header;
    logic [4:0] header_type;
    logic       header_data;
    logic       is_ack;
    logic       to_pool;
    logic       data_first;
    logic       row_ok;

    assign flit_valid  = in_valid && link_ok && !in_cfg;
    assign header      = !in_packet;
    assign header_type = in_flit[4:0];
    assign header_data = in_flit[5];
    assign is_ack      = header && (header_type == TYPE_ACK);
    assign to_pool     = header && !is_ack;
    assign data_first  = in_packet && (packet_count == 2'd0);

    // Row allocation, one row per cycle at most. Channel 3 has no pool, so
    // its packets are dropped.
    assign alloc_valid = flit_valid && (to_pool || (data_first && !packet_drop)) && (alloc_pool != 2'd3);
    assign alloc_pool  = in_packet ? packet_vc : in_vc;
    assign row_ok      = alloc_ok && (alloc_pool != 2'd3);

    // Data flits of a packet follow its header on the same channel
    always_comb begin
        expect_data_next = in_packet;
        if (!link_ok) begin
            expect_data_next = 1'b0;
        end else if (flit_valid) begin
            if (in_packet) begin
                expect_data_next = (packet_count != 2'd3);
            end else begin
                expect_data_next = to_pool && header_data;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_packet    <= 1'b0;
            packet_drop  <= 1'b0;
            packet_vc    <= 2'd0;
            packet_count <= 2'd0;
            packet_hrow  <= 7'd0;
            packet_drow  <= 7'd0;
        end else begin
            in_packet <= expect_data_next;
            if (flit_valid && header) begin
                packet_drop  <= !row_ok;
                packet_vc    <= in_vc;
                packet_count <= 2'd0;
                packet_hrow  <= alloc_row;
            end else if (flit_valid) begin
                packet_count <= packet_count + 2'd1;
                if (data_first) begin
                    packet_drop <= packet_drop || !row_ok;
                    packet_drow <= alloc_row;
                end
            end
        end
    end

    // ========================================================================
    // Write, event and ack registers
    // ========================================================================
    logic write_now;
    logic event_now;

    assign write_now = flit_valid && (to_pool ? row_ok : (in_packet && !packet_drop && (!data_first || row_ok)));

    always_comb begin
        event_now = 1'b0;
        if (flit_valid && to_pool && row_ok && !header_data) begin
            event_now = 1'b1;
        end else if (flit_valid && in_packet && !packet_drop && (packet_count == 2'd3)) begin
            event_now = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_valid    <= 1'b0;
            event_valid <= 1'b0;
            ack_valid   <= 1'b0;
        end else begin
            wr_valid    <= write_now;
            event_valid <= event_now;
            ack_valid   <= flit_valid && is_ack;
        end
    end

    always_ff @(posedge clk) begin
        if (write_now) begin
            wr_row  <= in_packet ? (data_first ? alloc_row : packet_drow) : alloc_row;
            wr_flit <= in_packet ? packet_count : 2'd0;
            wr_data <= in_flit;
        end
        if (event_now) begin
            event_class <= in_packet ? packet_vc : in_vc;
            event_hrow  <= in_packet ? packet_hrow : alloc_row;
            event_drow  <= in_packet ? packet_drow : 7'd0;
            event_data  <= in_packet;
        end
        if (flit_valid && is_ack) begin
            ack_entry <= in_flit[31:26];
            ack_epoch <= in_flit[35:32];
        end
    end

    // ========================================================================
    // Partial packet drop
    // ========================================================================
    // Rows of a packet cut by a link drop go straight back to their pool. A
    // header row whose first data flit finds the pool empty goes back too, so
    // that a sender overrunning its credits loses no row or credit for good.
    logic header_held;
    logic data_held;
    logic data_refused;

    assign header_held  = in_packet && !packet_drop;
    assign data_held    = header_held && (packet_count != 2'd0);
    assign data_refused = flit_valid && data_first && !row_ok;

    assign free_valid = {link_fall && data_held, header_held && (link_fall || data_refused)};
    assign free_row   = {packet_drow, packet_hrow};

    // ========================================================================
    // Credit return
    // ========================================================================
    // Credits owed are zero while the link is down. When it comes up, every
    // free row of the pool is owed, and after that each row freed and each
    // configuration packet or ack taken adds one.
    logic [2:0] instant;
    logic [2:0] pulse;

    always_comb begin
        instant = 3'b000;
        if (flit_valid && is_ack && (in_vc != 2'd3)) begin
            instant[in_vc] = 1'b1;
        end
        if (cfg_valid && cfg_ready && (in_vc != 2'd3)) begin
            instant[in_vc] = 1'b1;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_credit
        logic [5:0] owed;

        assign pulse[c] = link_ok && (owed != 6'd0);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                owed <= 6'd0;
            end else if (!link_ok) begin
                owed <= 6'd0;
            end else if (link_rise) begin
                owed <= pool_free_count[6*c +: 6] + {3'd0, pool_freed[3*c +: 3]};
            end else begin
                owed <= owed - {5'd0, pulse[c]} + {3'd0, pool_freed[3*c +: 3]} + {5'd0, instant[c]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            net_rx_credit <= 3'b000;
        end else begin
            net_rx_credit <= pulse;
        end
    end

endmodule
