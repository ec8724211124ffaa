// ============================================================================
// ni_rx_refused_tb.sv : header row return on a refused data row
// ============================================================================
`timescale 1ns/1ps
module ni_rx_refused_tb;

    localparam real PERIOD_NS     = 1.176;
    localparam int  REPORT_LIMIT  = 30;
    localparam int  READY_TIMEOUT = 50;
    localparam int  DRAIN_LIMIT   = 120;

    localparam logic [4:0] GETS     = 5'h01;
    localparam logic [4:0] PUTM     = 5'h04;
    localparam logic [4:0] FWD_GETS = 5'h09;
    localparam logic [4:0] FWD_GETM = 5'h0A;
    localparam logic [4:0] DATA_S   = 5'h10;
    localparam logic [4:0] ACK      = 5'h12;
    localparam logic [4:0] WB_ACK   = 5'h13;
    localparam logic [4:0] CFG_WR   = 5'h1E;

    localparam int POOL_BASE [4] = '{0, 40, 72, 104};
    localparam int POOL_SIZE [3] = '{40, 32, 32};
    localparam int RX_ROWS       = 104;

    // Rows left free in a nearly full pool, away from the pool's first row
    localparam int KEEP [3] = '{17, 45, 101};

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

    // The bench drives on the falling edge, away from the unit's own edge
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
            $display("ni_rx_refused: %s: %s", where, message);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Row pools
    // ------------------------------------------------------------------------
    // Free bitmap of pools 0 to 2, lowest free row first. Releases are counted
    // a cycle late in the free count, and a release of a free row is not
    // counted. Pool 3 answers as if it had rows, which the unit must not take.
    logic [RX_ROWS-1:0] free;
    logic [RX_ROWS-1:0] hold_mask;
    logic [RX_ROWS-1:0] return_mask;
    logic [5:0]         free_count [3];
    logic [2:0]         freed [3];
    int                 released_since [3];

    function automatic int pool_of(input int row);
        return (row < 40) ? 0 : (row < 72) ? 1 : 2;
    endfunction

    assign pool_free_count = {free_count[2], free_count[1], free_count[0]};
    assign pool_freed      = {freed[2], freed[1], freed[0]};

    always_comb begin
        alloc_ok  = 1'b0;
        alloc_row = 7'(POOL_BASE[alloc_pool]);
        if (alloc_pool == 2'd3) begin
            alloc_ok = 1'b1;
        end else begin
            for (int row = RX_ROWS - 1; row >= 0; row--) begin
                if (free[row] && pool_of(row) == int'(alloc_pool)) begin
                    alloc_ok  = 1'b1;
                    alloc_row = 7'(row);
                end
            end
        end
    end

    initial begin
        hold_mask   = '0;
        return_mask = '0;
    end

    always @(posedge clk) begin
        logic [RX_ROWS-1:0] next;
        int                 given [3];
        int                 taken [3];
        int                 row;
        int                 pool;
        if (!rst_n) begin
            free       <= '1;
            free_count <= '{6'd40, 6'd32, 6'd32};
            freed      <= '{3'd0, 3'd0, 3'd0};
        end else begin
            next  = free;
            given = '{0, 0, 0};
            taken = '{0, 0, 0};
            if (alloc_valid && alloc_ok && alloc_pool != 2'd3) begin
                next[alloc_row] = 1'b0;
                taken[alloc_pool]++;
            end
            for (int r = 0; r < RX_ROWS; r++) begin
                pool = pool_of(r);
                if (hold_mask[r] && free[r]) begin
                    next[r] = 1'b0;
                    taken[pool]++;
                end
                if (return_mask[r]) begin
                    given[pool] += free[r] ? 0 : 1;
                    next[r] = 1'b1;
                end
            end
            for (int port = 0; port < 2; port++) begin
                row = free_row[7 * port +: 7];
                if (free_valid[port] && row < RX_ROWS) begin
                    pool = pool_of(row);
                    given[pool] += free[row] ? 0 : 1;
                    next[row] = 1'b1;
                end
            end
            free <= next;
            for (int p = 0; p < 3; p++) begin
                freed[p]      <= 3'(given[p]);
                free_count[p] <= free_count[p] + 6'(freed[p]) - 6'(taken[p]);
                released_since[p] += given[p];
            end
        end
        hold_mask   = '0;
        return_mask = '0;
    end

    always @(negedge clk) begin
        if (rst_n && alloc_valid && (alloc_pool == 2'd3)) begin
            fail(section, $sformatf("cycle %0d row asked of pool 3", cycle));
        end
    end

    function automatic int free_rows_of(input int pool);
        int count = 0;
        for (int row = 0; row < RX_ROWS; row++) begin
            count += (free[row] && pool_of(row) == pool) ? 1 : 0;
        end
        return count;
    endfunction

    // The engine takes every free row of the pool but those named
    task automatic hold_all_but(input int pool, input int keep = -1, input int also = -1);
        for (int row = POOL_BASE[pool]; row < POOL_BASE[pool] + POOL_SIZE[pool]; row++) begin
            hold_mask[row] = (row != keep) && (row != also);
        end
        idle(2);
    endtask

    // The engine frees every row of the receive pools, four a cycle at most
    // to stay within the 3-bit release counts
    task automatic return_all();
        int count;
        while (free != '1) begin
            count = 0;
            for (int row = 0; row < RX_ROWS && count < 4; row++) begin
                if (!free[row]) begin
                    return_mask[row] = 1'b1;
                    count++;
                end
            end
            idle(1);
        end
        idle(1);
    endtask

    // ------------------------------------------------------------------------
    // Release check
    // ------------------------------------------------------------------------
    // A release is combinational from the port register, so it is sampled at
    // the rising edge that ends its cycle. The test names it on the falling
    // edge before, when the flit has just been taken.
    typedef struct {
        int         due;
        int         port;
        logic [6:0] row;
        string      section;
    } release_t;

    release_t releases [$];
    int       releases_seen = 0;

    always @(posedge clk) begin
        int found;
        if (rst_n) begin
            for (int port = 0; port < 2; port++) begin
                if (free_valid[port] === 1'b1) begin
                    found = -1;
                    foreach (releases[i]) begin
                        if (found < 0 && releases[i].due == cycle && releases[i].port == port) begin
                            found = i;
                        end
                    end
                    if (found < 0) begin
                        fail(section, $sformatf("cycle %0d unexpected release of row %0d through port %0d",
                                                cycle, free_row[7 * port +: 7], port));
                    end else begin
                        if (free_row[7 * port +: 7] !== releases[found].row) begin
                            fail(releases[found].section,
                                 $sformatf("cycle %0d port %0d released row %0d, expected row %0d", cycle, port,
                                           free_row[7 * port +: 7], releases[found].row));
                        end
                        releases_seen++;
                        releases.delete(found);
                    end
                end else if (free_valid[port] !== 1'b0) begin
                    fail(section, $sformatf("cycle %0d release valid %b on port %0d", cycle, free_valid[port], port));
                end
            end
            for (int i = releases.size() - 1; i >= 0; i--) begin
                if (releases[i].due <= cycle) begin
                    fail(releases[i].section, $sformatf("cycle %0d no release of row %0d through port %0d",
                                                        cycle, releases[i].row, releases[i].port));
                    releases.delete(i);
                end
            end
        end
    end

    task automatic expect_release(input int port, input int row, input int due);
        release_t expected;
        expected.due     = due;
        expected.port    = port;
        expected.row     = 7'(row);
        expected.section = section;
        releases.push_back(expected);
    endtask

    // ------------------------------------------------------------------------
    // Event and write checks
    // ------------------------------------------------------------------------
    // An event or a write is registered on the edge after its flit leaves the
    // port register, two falling edges after the flit was presented.
    typedef struct {
        logic [1:0]   channel;
        logic [6:0]   hrow;
        logic [6:0]   drow;
        logic         data;
        int           due;
        string        section;
    } event_t;

    typedef struct {
        logic [6:0]   row;
        logic [1:0]   flit;
        logic [127:0] value;
        int           due;
        string        section;
    } write_t;

    event_t events [$];
    write_t writes [$];
    int     events_seen = 0;
    int     writes_seen = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (event_valid !== 1'b0) begin
                if (events.size() == 0 || events[0].due != cycle) begin
                    fail(section, $sformatf("cycle %0d unexpected event, channel %0d header row %0d data %b",
                                            cycle, event_class, event_hrow, event_data));
                end else begin
                    if (event_class !== events[0].channel || event_hrow !== events[0].hrow
                        || event_data !== events[0].data
                        || (events[0].data && event_drow !== events[0].drow)) begin
                        fail(events[0].section,
                             $sformatf("cycle %0d event channel %0d rows %0d %0d data %b, expected %0d %0d %0d %b",
                                       cycle, event_class, event_hrow, event_drow, event_data,
                                       events[0].channel, events[0].hrow, events[0].drow, events[0].data));
                    end
                    events_seen++;
                    void'(events.pop_front());
                end
            end else if (events.size() != 0 && events[0].due <= cycle) begin
                fail(events[0].section, $sformatf("cycle %0d no event, expected channel %0d header row %0d",
                                                  cycle, events[0].channel, events[0].hrow));
                void'(events.pop_front());
            end

            if (wr_valid !== 1'b0) begin
                if (writes.size() == 0 || writes[0].due != cycle) begin
                    fail(section, $sformatf("cycle %0d unexpected write of row %0d flit %0d", cycle, wr_row,
                                            wr_flit));
                end else begin
                    if (wr_row !== writes[0].row || wr_flit !== writes[0].flit || wr_data !== writes[0].value) begin
                        fail(writes[0].section,
                             $sformatf("cycle %0d write of row %0d flit %0d, expected row %0d flit %0d", cycle,
                                       wr_row, wr_flit, writes[0].row, writes[0].flit));
                    end
                    writes_seen++;
                    void'(writes.pop_front());
                end
            end else if (writes.size() != 0 && writes[0].due <= cycle) begin
                fail(writes[0].section, $sformatf("cycle %0d no write, expected row %0d flit %0d",
                                                  cycle, writes[0].row, writes[0].flit));
                void'(writes.pop_front());
            end
        end
    end

    task automatic expect_event(input int channel, input int hrow, input int drow, input logic data,
                                input int due);
        event_t expected;
        expected.channel = 2'(channel);
        expected.hrow    = 7'(hrow);
        expected.drow    = 7'(drow);
        expected.data    = data;
        expected.due     = due;
        expected.section = section;
        events.push_back(expected);
    endtask

    task automatic expect_write(input int row, input int flit, input logic [127:0] value, input int due);
        write_t expected;
        expected.row     = 7'(row);
        expected.flit    = 2'(flit);
        expected.value   = value;
        expected.due     = due;
        expected.section = section;
        writes.push_back(expected);
    endtask

    // ------------------------------------------------------------------------
    // Credit check
    // ------------------------------------------------------------------------
    // Credits since the link came up must equal the rows free then, plus the
    // rows released since, plus the acks and configuration packets taken.
    int   credits_since [3];
    int   free_at_up [3];
    int   instant_since [3];
    logic link_seen;

    always @(negedge clk) begin
        if (!rst_n) begin
            link_seen = 1'b0;
        end else begin
            if (link_ok === 1'b1 && !link_seen) begin
                for (int c = 0; c < 3; c++) begin
                    free_at_up[c]     = free_rows_of(c);
                    credits_since[c]  = 0;
                    released_since[c] = 0;
                    instant_since[c]  = 0;
                end
            end
            link_seen = (link_ok === 1'b1);
            for (int c = 0; c < 3; c++) begin
                if (net_rx_credit[c] === 1'b1) begin
                    credits_since[c]++;
                end
            end
        end
    end

    function automatic bit credits_match();
        for (int c = 0; c < 3; c++) begin
            if (credits_since[c] != free_at_up[c] + released_since[c] + instant_since[c]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic check_credits();
        for (int waited = 0; waited < DRAIN_LIMIT && !credits_match(); waited++) begin
            idle(1);
        end
        idle(4);
        for (int c = 0; c < 3; c++) begin
            if (credits_since[c] != free_at_up[c] + released_since[c] + instant_since[c]) begin
                fail(section,
                     $sformatf("channel %0d: %0d credits since link-up, not %0d free + %0d released + %0d at once",
                               c, credits_since[c], free_at_up[c], released_since[c], instant_since[c]));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Router side
    // ------------------------------------------------------------------------
    int serial = 0;

    function automatic logic [4:0] kind_of(input int channel, input logic data);
        case (channel)
            0:       return data ? PUTM : GETS;
            1:       return data ? FWD_GETM : FWD_GETS;
            default: return data ? DATA_S : WB_ACK;
        endcase
    endfunction

    function automatic logic [127:0] head_flit(input int channel, input logic data);
        logic [127:0] flit = '0;
        flit[4:0]     = kind_of(channel, data);
        flit[5]       = data;
        flit[127:104] = 24'(serial);
        return flit;
    endfunction

    // Data flits whose low bits look like headers of stored packets
    function automatic logic [127:0] data_flit(input int number);
        logic [4:0] look [4] = '{GETS, PUTM, WB_ACK, DATA_S};
        return {24'(serial), 8'(number), 90'h5A5A_0F0F_3C3C_9696_A5A, number[0], look[number]};
    endfunction

    task automatic idle(input int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // Called on a falling edge. The flit is taken on the next rising edge
    // that finds ready high, and the task returns on the falling edge after.
    task automatic send_flit(input int channel, input logic [127:0] flit, output int taken);
        int waited = 0;
        net_rx_valid = 1'b1;
        net_rx_vc    = 2'(channel);
        net_rx_flit  = flit;
        while (net_rx_ready !== 1'b1) begin
            @(negedge clk);
            waited++;
            if (waited > READY_TIMEOUT) begin
                fail(section, $sformatf("cycle %0d receive port not ready", cycle));
                $display("NI_RX REFUSED FAIL");
                $finish;
            end
        end
        taken = cycle;
        @(negedge clk);
        net_rx_valid = 1'b0;
    endtask

    // A packet is stored, refused its data row after its header took a row,
    // or refused at its header. A packet cut short sends only its first
    // flits, and the flit numbered gap_before waits that many idle cycles.
    typedef enum {STORED, DATA_REFUSED, HEAD_REFUSED} outcome_t;

    task automatic send_packet(input int channel, input logic data, input outcome_t outcome,
                               input int hrow, input int drow, output int taken [5],
                               input int flits = -1, input int gap_before = -1, input int gap = 0);
        logic [127:0] flit;
        int           count;
        count = (flits >= 0) ? flits : (data ? 5 : 1);
        for (int number = 0; number < count; number++) begin
            if (number == gap_before) begin
                idle(gap);
            end
            flit = (number == 0) ? head_flit(channel, data) : data_flit(number - 1);
            send_flit(channel, flit, taken[number]);
            if (channel == 3 || outcome == HEAD_REFUSED) begin
                continue;
            end
            if (number == 0) begin
                expect_write(hrow, 0, flit, taken[0] + 2);
            end else if (outcome == STORED) begin
                expect_write(drow, number - 1, flit, taken[number] + 2);
            end else if (number == 1) begin
                expect_release(0, hrow, taken[1] + 1);
            end
            if (outcome == STORED && number == (data ? 4 : 0)) begin
                expect_event(channel, hrow, drow, data, taken[number] + 2);
            end
        end
        serial++;
    endtask

    task automatic send_instant(input int channel, input logic [4:0] kind);
        logic [127:0] flit = '0;
        int           taken;
        flit[4:0]     = kind;
        flit[127:104] = 24'(serial);
        send_flit(channel, flit, taken);
        instant_since[channel]++;
        serial++;
    endtask

    // The unit sees the flit taken last in the final cycle of the link
    task automatic drop_link();
        net_peer_up = 1'b0;
        idle(3);
        if (link_ok !== 1'b0) begin
            fail(section, $sformatf("cycle %0d link still up", cycle));
        end
    endtask

    task automatic raise_link();
        net_peer_up = 1'b1;
        for (int waited = 0; waited < 10 && link_ok !== 1'b1; waited++) begin
            idle(1);
        end
        if (link_ok !== 1'b1) begin
            fail(section, $sformatf("cycle %0d link not up", cycle));
        end
    endtask

    task automatic expect_row_free(input int row);
        if (free[row] !== 1'b1) begin
            fail(section, $sformatf("cycle %0d row %0d is not back in its pool", cycle, row));
        end
    endtask

    task automatic end_section();
        idle(4);
        return_all();
        check_credits();
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int taken [5];
        int last;

        rst_n        = 1'b0;
        dir_ready    = 1'b1;
        net_peer_up  = 1'b1;
        cfg_ready    = 1'b1;
        net_rx_valid = 1'b0;
        net_rx_vc    = 2'd0;
        net_rx_flit  = '0;
        idle(5);
        rst_n = 1'b1;
        idle(3);

        section = "stored";
        for (int c = 0; c < 3; c++) begin
            send_packet(c, 1'b1, STORED, POOL_BASE[c], POOL_BASE[c] + 1, taken);
            send_packet(c, 1'b0, STORED, POOL_BASE[c] + 2, 0, taken);
        end
        send_instant(2, ACK);
        send_instant(0, CFG_WR);
        end_section();

        // The header after the refused packet comes in the cycle after its
        // last data flit and must get the released row, the only free one.
        section = "data row refused";
        for (int c = 0; c < 3; c++) begin
            hold_all_but(c, KEEP[c]);
            send_packet(c, 1'b1, DATA_REFUSED, KEEP[c], 0, taken);
            last = taken[4];
            send_packet(c, 1'b0, STORED, KEEP[c], 0, taken);
            if (taken[0] != last + 1) begin
                fail(section, $sformatf("header taken %0d cycles after the last data flit", taken[0] - last));
            end
            send_packet(c, 1'b0, HEAD_REFUSED, 0, 0, taken);
            send_packet(c, 1'b1, HEAD_REFUSED, 0, 0, taken);
            end_section();
        end

        section = "data row refused after a gap";
        hold_all_but(1, KEEP[1]);
        send_packet(1, 1'b1, DATA_REFUSED, KEEP[1], 0, taken, -1, 1, 3);
        end_section();

        section = "refusal before a link drop";
        for (int c = 0; c < 3; c++) begin
            hold_all_but(c, KEEP[c]);
            send_packet(c, 1'b1, DATA_REFUSED, KEEP[c], 0, taken, 2);
            drop_link();
            raise_link();
            expect_row_free(KEEP[c]);
            end_section();
        end

        section = "refusal two flits before a link drop";
        hold_all_but(2, KEEP[2]);
        send_packet(2, 1'b1, DATA_REFUSED, KEEP[2], 0, taken, 4);
        drop_link();
        raise_link();
        expect_row_free(KEEP[2]);
        end_section();

        // Rows of a packet cut by the link go back in the first cycle down
        section = "link drop with rows held";
        hold_all_but(0, KEEP[0], KEEP[0] + 5);
        send_packet(0, 1'b1, STORED, KEEP[0], KEEP[0] + 5, taken, 3);
        expect_release(0, KEEP[0], taken[2] + 2);
        expect_release(1, KEEP[0] + 5, taken[2] + 2);
        drop_link();
        raise_link();
        hold_all_but(1, KEEP[1]);
        send_packet(1, 1'b1, STORED, KEEP[1], 0, taken, 1);
        expect_release(0, KEEP[1], taken[0] + 2);
        drop_link();
        raise_link();
        end_section();

        // A row that comes free after the header was refused stays free
        section = "header refused, row freed before data";
        hold_all_but(0);
        send_packet(0, 1'b1, HEAD_REFUSED, 0, 0, taken, 1);
        return_mask[KEEP[0]] = 1'b1;
        idle(2);
        for (int number = 0; number < 4; number++) begin
            send_flit(0, data_flit(number), taken[number]);
        end
        idle(3);
        expect_row_free(KEEP[0]);
        send_packet(0, 1'b0, STORED, KEEP[0], 0, taken);
        end_section();

        section = "channel 3";
        send_packet(3, 1'b1, HEAD_REFUSED, 0, 0, taken);
        send_packet(3, 1'b0, HEAD_REFUSED, 0, 0, taken);
        end_section();

        section = "end";
        idle(10);
        if (events.size() != 0 || writes.size() != 0 || releases.size() != 0) begin
            fail(section, $sformatf("%0d events, %0d writes and %0d releases never came", events.size(),
                                    writes.size(), releases.size()));
        end
        foreach (section_errors[where]) begin
            $display("ni_rx_refused: %0d errors in %s", section_errors[where], where);
        end
        $display("ni_rx_refused: %0d events, %0d writes and %0d releases checked", events_seen, writes_seen,
                 releases_seen);
        if (errors == 0) begin
            $display("NI_RX REFUSED PASS");
        end else begin
            $display("NI_RX REFUSED FAIL");
        end
        $finish;
    end

    initial begin
        #(20000 * PERIOD_NS);
        fail(section, $sformatf("cycle %0d time out", cycle));
        $display("NI_RX REFUSED FAIL");
        $finish;
    end

endmodule
