// ============================================================================
// ni_rx_events_tb.sv : receive events of ni_rx, one per stored packet
// ============================================================================
`timescale 1ns/1ps
module ni_rx_events_tb;

    localparam real PERIOD_NS     = 1.176;
    localparam int  REPORT_LIMIT  = 20;
    localparam int  READY_TIMEOUT = 50;

    // The flit enters the port register on the edge that takes it, and the
    // event is registered on the next one.
    localparam int  EVENT_LATENCY = 2;

    localparam logic [4:0] GETS       = 5'h01;
    localparam logic [4:0] GETM       = 5'h02;
    localparam logic [4:0] PUTM       = 5'h04;
    localparam logic [4:0] INV        = 5'h08;
    localparam logic [4:0] FWD_GETS   = 5'h09;
    localparam logic [4:0] DATA_S     = 5'h10;
    localparam logic [4:0] DATA_E     = 5'h11;
    localparam logic [4:0] ACK        = 5'h12;
    localparam logic [4:0] WB_ACK     = 5'h13;
    localparam logic [4:0] OWNER_DATA = 5'h14;
    localparam logic [4:0] CFG_WR     = 5'h1E;
    localparam logic [4:0] CFG_RD     = 5'h1F;

    localparam logic [6:0] POOL_BASE [4] = '{7'd0, 7'd40, 7'd72, 7'd104};

    // ------------------------------------------------------------------------
    // Unit ports
    // ------------------------------------------------------------------------
    logic         clk;
    logic         rst_n;
    logic         net_rx_valid;
    logic         net_rx_ready;
    logic [1:0]   net_rx_vc;
    logic [127:0] net_rx_flit;
    logic [2:0]   net_rx_credit;
    logic         net_link_up;
    logic         net_peer_up;
    logic         dir_ready;
    logic         link_ok;
    logic         cfg_valid;
    logic         cfg_ready;
    logic [127:0] cfg_flit;
    logic         ack_valid;
    logic [5:0]   ack_entry;
    logic [3:0]   ack_epoch;
    logic         alloc_valid;
    logic [1:0]   alloc_pool;
    logic [6:0]   alloc_row;
    logic         alloc_ok;
    logic [1:0]   free_valid;
    logic [13:0]  free_row;
    logic [17:0]  pool_free_count;
    logic [8:0]   pool_freed;
    logic         wr_valid;
    logic [6:0]   wr_row;
    logic [1:0]   wr_flit;
    logic [127:0] wr_data;
    logic         event_valid;
    logic [1:0]   event_class;
    logic [6:0]   event_hrow;
    logic [6:0]   event_drow;
    logic         event_data;

    ni_rx u_ni_rx (.*);

    // The bench drives and samples on the falling edge, away from the unit's
    // own edge, so that every simulator orders it the same way.
    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    int cycle = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // Error count
    // ------------------------------------------------------------------------
    string section = "reset";
    int    errors = 0;
    int    section_errors [string];

    function automatic void fail(input string where, input string message);
        errors++;
        if (section_errors.exists(where)) begin
            section_errors[where]++;
        end else begin
            section_errors[where] = 1;
        end
        if (errors <= REPORT_LIMIT) begin
            $error("ni_rx_events: %s: %s", where, message);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Row allocator
    // ------------------------------------------------------------------------
    // Each pool hands out its rows in order. A pool marked empty refuses, and
    // pool 3 answers as if it had rows, which the unit must not take.
    logic [3:0] pool_empty = 4'b0000;
    int         taken_rows [4] = '{0, 0, 0, 0};

    assign alloc_ok  = !pool_empty[alloc_pool];
    assign alloc_row = POOL_BASE[alloc_pool] + 7'(taken_rows[alloc_pool]);

    always_ff @(posedge clk) begin
        if (rst_n && alloc_valid && alloc_ok) begin
            taken_rows[alloc_pool] <= taken_rows[alloc_pool] + 1;
        end
    end

    always @(negedge clk) begin
        if (rst_n && alloc_valid && (alloc_pool == 2'd3)) begin
            fail(section, $sformatf("cycle %0d row asked of pool 3", cycle));
        end
    end

    // ------------------------------------------------------------------------
    // Event check
    // ------------------------------------------------------------------------
    typedef struct {
        logic [1:0] channel;
        logic [6:0] hrow;
        logic [6:0] drow;
        logic       data;
        int         due;
        string      section;
    } event_t;

    event_t pending [$];
    int     events_seen = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (event_valid !== 1'b0) begin
                if (pending.size() == 0 || pending[0].due != cycle) begin
                    fail(section, $sformatf("cycle %0d unexpected event, channel %0d header row %0d data %b",
                                            cycle, event_class, event_hrow, event_data));
                end else begin
                    if (event_class !== pending[0].channel || event_hrow !== pending[0].hrow
                        || event_data !== pending[0].data
                        || (pending[0].data && event_drow !== pending[0].drow)) begin
                        fail(pending[0].section,
                             $sformatf("cycle %0d event channel %0d rows %0d %0d data %b, expected %0d rows %0d %0d data %b",
                                       cycle, event_class, event_hrow, event_drow, event_data,
                                       pending[0].channel, pending[0].hrow, pending[0].drow, pending[0].data));
                    end
                    events_seen++;
                    void'(pending.pop_front());
                end
            end else if (pending.size() != 0 && pending[0].due <= cycle) begin
                fail(pending[0].section, $sformatf("cycle %0d no event, expected channel %0d header row %0d",
                                                   cycle, pending[0].channel, pending[0].hrow));
                void'(pending.pop_front());
            end
        end
    end

    // ------------------------------------------------------------------------
    // Router side
    // ------------------------------------------------------------------------
    int serial = 0;
    int packets = 0;
    int rows_used [3] = '{0, 0, 0};

    function automatic logic has_data(input logic [4:0] kind);
        return (kind == PUTM) || (kind == DATA_S) || (kind == DATA_E) || (kind == OWNER_DATA);
    endfunction

    // Data flits whose low bits look like configuration and ack headers
    function automatic logic [127:0] data_flit(input int number);
        logic [4:0] look [4] = '{CFG_WR, ACK, CFG_RD, DATA_S};
        return {24'(serial), 8'(number), 91'h5A5A_0F0F_3C3C_9696_A5A, look[number]};
    endfunction

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // Called on a falling edge. The flit is taken on the next rising edge
    // that finds ready high.
    task automatic send_flit(input logic [1:0] channel, input logic [127:0] flit, output int taken);
        int waited = 0;
        net_rx_valid = 1'b1;
        net_rx_vc    = channel;
        net_rx_flit  = flit;
        while (net_rx_ready !== 1'b1) begin
            @(negedge clk);
            waited++;
            if (waited > READY_TIMEOUT) begin
                $fatal(1, "ni_rx_events: %s: cycle %0d receive port not ready", section, cycle);
            end
        end
        taken = cycle;
        @(negedge clk);
        net_rx_valid = 1'b0;
    endtask

    // Header and data flits, with idle cycles between data flits
    task automatic send_head(input logic [1:0] channel, input logic [4:0] kind,
                             input int data_flits, input int gap, input int last_gap, output int taken);
        logic [127:0] header = '0;
        header[4:0]     = kind;
        header[5]       = has_data(kind);
        header[127:104] = 24'(serial);
        send_flit(channel, header, taken);
        for (int number = 0; number < data_flits; number++) begin
            idle((number == 3) ? last_gap : gap);
            send_flit(channel, data_flit(number), taken);
        end
        serial++;
    endtask

    // A packet is stored, and gives an event, unless it is an ack or a
    // configuration packet, or its channel has no pool or no free row.
    task automatic send_packet(input logic [1:0] channel, input logic [4:0] kind,
                               input int gap = 0, input int last_gap = 0);
        event_t expected;
        int     taken;
        logic   data = has_data(kind);
        logic   stored = (channel != 2'd3) && (kind != ACK) && (kind != CFG_WR) && (kind != CFG_RD)
                         && !pool_empty[channel];

        send_head(channel, kind, data ? 4 : 0, gap, last_gap, taken);
        if (stored) begin
            expected.channel = channel;
            expected.hrow    = POOL_BASE[channel] + 7'(rows_used[channel]);
            expected.drow    = data ? expected.hrow + 7'd1 : 7'd0;
            expected.data    = data;
            expected.due     = taken + EVENT_LATENCY;
            expected.section = section;
            pending.push_back(expected);
            rows_used[channel] += data ? 2 : 1;
            packets++;
        end
    endtask

    // The router drops its partial packet with the link. Rows that the unit
    // took for it are left out of the expected rows.
    task automatic cut_packet(input logic [1:0] channel, input logic [4:0] kind, input int data_flits);
        int taken;
        send_head(channel, kind, data_flits, 0, 0, taken);
        net_peer_up = 1'b0;
        idle(3);
        if (link_ok !== 1'b0) begin
            fail(section, $sformatf("cycle %0d link still up", cycle));
        end
        idle(3);
        net_peer_up = 1'b1;
        idle(3);
        for (int pool = 0; pool < 3; pool++) begin
            rows_used[pool] = taken_rows[pool];
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        rst_n           = 1'b0;
        dir_ready       = 1'b1;
        net_peer_up     = 1'b1;
        cfg_ready       = 1'b1;
        pool_free_count = {6'd32, 6'd32, 6'd40};
        pool_freed      = 9'd0;
        net_rx_valid    = 1'b0;
        net_rx_vc       = 2'd0;
        net_rx_flit     = '0;
        idle(5);
        rst_n = 1'b1;
        idle(3);

        section = "back to back";
        send_packet(2'd0, GETS);
        send_packet(2'd2, DATA_S);
        send_packet(2'd1, INV);
        send_packet(2'd0, PUTM);
        send_packet(2'd2, ACK);
        send_packet(2'd2, WB_ACK);
        send_packet(2'd0, CFG_WR);
        send_packet(2'd2, OWNER_DATA);
        send_packet(2'd1, FWD_GETS);
        send_packet(2'd2, DATA_E);
        idle(6);

        section = "gaps";
        send_packet(2'd2, DATA_E, 2, 6);
        send_packet(2'd0, GETM);
        send_packet(2'd0, PUTM, 1, 3);
        idle(6);

        section = "channel 3";
        send_packet(2'd3, DATA_S);
        send_packet(2'd3, GETS);
        send_packet(2'd0, GETS);
        idle(6);

        section = "no free row";
        pool_empty[0] = 1'b1;
        send_packet(2'd0, PUTM);
        send_packet(2'd0, GETS);
        idle(2);
        pool_empty[0] = 1'b0;
        send_packet(2'd0, GETM);
        idle(6);

        section = "link drop";
        cut_packet(2'd2, OWNER_DATA, 3);
        send_packet(2'd2, WB_ACK);
        send_packet(2'd2, DATA_S);
        idle(20);

        section = "end";
        if (pending.size() != 0) begin
            fail(section, $sformatf("%0d events never came", pending.size()));
        end
        foreach (section_errors[where]) begin
            $display("ni_rx_events: %0d errors in %s", section_errors[where], where);
        end
        if (errors == 0) begin
            $display("NI_RX EVENTS PASS, %0d packets stored and %0d events checked", packets, events_seen);
        end else begin
            $display("NI_RX EVENTS FAIL, %0d errors", errors);
            $fatal(1, "ni_rx_events: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(5000 * PERIOD_NS);
        $fatal(1, "ni_rx_events: time out");
    end

endmodule
