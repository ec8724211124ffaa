// ============================================================================
// txn_table.sv : open transactions, line match and ack collection
// ============================================================================
module txn_table #(
    parameter int ENTRIES = 32
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        alloc_pop,
    output logic        alloc_valid,
    output logic [5:0]  alloc_entry,

    input  logic        open_valid,
    input  logic [5:0]  open_entry,
    input  logic [31:0] open_key,

    input  logic        close_valid,
    input  logic [5:0]  close_entry,

    input  logic [31:0] m0_key,
    output logic        m0_hit,

    input  logic [31:0] m1_key,
    output logic        m1_hit,
    output logic [5:0]  m1_entry,

    input  logic        arm_valid,
    input  logic [5:0]  arm_entry,
    input  logic [6:0]  arm_count,

    input  logic        ack_valid,
    input  logic [5:0]  ack_entry,
    input  logic [3:0]  ack_epoch,
    input  logic [3:0]  epoch,
    output logic        ack_dropped,

    output logic [1:0]  done_valid,
    input  logic [1:0]  done_ready,
    output logic [11:0] done_entry,

    input  logic [5:0]  stat_entry,
    output logic        stat_armed,
    output logic [6:0]  stat_count,

    input  logic        scan_en
);

    logic [ENTRIES-1:0] used;
    logic [ENTRIES-1:0] opened;
    logic [ENTRIES-1:0] armed;
    logic [6:0]         count [ENTRIES];
    logic [ENTRIES-1:0] m0_match;
    logic [ENTRIES-1:0] m1_match;

    // ------------------------------------------------------------------------
    // Allocation, first free entry
    // ------------------------------------------------------------------------
    always_comb begin
        alloc_valid = 1'b0;
        alloc_entry = 6'd0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (!used[e]) begin
                alloc_valid = 1'b1;
                alloc_entry = 6'(e);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line addresses and match
    // ------------------------------------------------------------------------
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic        key_clock;
        logic [31:0] key;

        clock_gate u_key_gate (
            .clk         (clk),
            .enable      (open_valid & (open_entry == 6'(e))),
            .test_enable (scan_en),
            .gclk        (key_clock)
        );

        always_ff @(posedge key_clock) begin
            key <= open_key;
        end

        assign m0_match[e] = opened[e] & (key == m0_key);
        assign m1_match[e] = opened[e] & (key == m1_key);
    end

    assign m0_hit = |m0_match;
    assign m1_hit = |m1_match;

    always_comb begin
        m1_entry = 6'd0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (m1_match[e]) begin
                m1_entry = 6'(e);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ack acceptance
    // ------------------------------------------------------------------------
    // An ack that meets a close or a new arm of its entry in the same cycle
    // is dropped, because either one starts the entry afresh.
    logic ack_in_range;
    logic ack_taken;
    logic ack_last;
    logic arm_in_range;
    logic arm_empty;

    assign ack_in_range = (ack_entry < 6'(ENTRIES));
    assign arm_in_range = (arm_entry < 6'(ENTRIES));

    assign ack_taken = ack_valid & ack_in_range
                     & armed[ack_entry[$clog2(ENTRIES)-1:0]]
                     & (ack_epoch == epoch)
                     & ~(close_valid & (close_entry == ack_entry))
                     & ~(arm_valid & (arm_entry == ack_entry));

    assign ack_last  = ack_taken & (count[ack_entry[$clog2(ENTRIES)-1:0]] == 7'd1);
    assign arm_empty = arm_valid & arm_in_range & (arm_count == 7'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_dropped <= 1'b0;
        end else begin
            ack_dropped <= ack_valid & ~ack_taken;
        end
    end

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            used   <= '0;
            opened <= '0;
            armed  <= '0;
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (close_valid && close_entry == 6'(e)) begin
                    used[e]   <= 1'b0;
                    opened[e] <= 1'b0;
                    armed[e]  <= 1'b0;
                end
                if (alloc_pop && alloc_valid && alloc_entry == 6'(e)) begin
                    used[e] <= 1'b1;
                end
                if (open_valid && open_entry == 6'(e)) begin
                    used[e]   <= 1'b1;
                    opened[e] <= 1'b1;
                end
                if (arm_valid && arm_entry == 6'(e)) begin
                    armed[e] <= (arm_count != 7'd0);
                end
                if (ack_last && ack_entry == 6'(e)) begin
                    armed[e] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (!rst_n) begin
                count[e] <= 7'd0;
            end else if (arm_valid && arm_entry == 6'(e)) begin
                count[e] <= arm_count;
            end else if (ack_taken && ack_entry == 6'(e)) begin
                count[e] <= count[e] - 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Completion queue
    // ------------------------------------------------------------------------
    // Up to two entries complete in one cycle, one by its last ack and one by
    // an arm with a zero count. The two oldest completions are offered
    // together, and the engine's event queue has two places for every entry,
    // so completions leave in the cycle after they were queued while
    // software keeps no more ACK_DONE unpopped than that.
    localparam int POINTER = $clog2(ENTRIES);

    logic [5:0]         done_slots [ENTRIES];
    logic [POINTER-1:0] write_pointer;
    logic [POINTER-1:0] read_pointer;
    logic [POINTER-1:0] read_second;
    logic [POINTER-1:0] write_next;
    logic [POINTER-1:0] write_after;
    logic [6:0]         done_count;
    logic [1:0]         pop_count;
    logic [1:0]         push_count;

    function automatic logic [POINTER-1:0] advance(input logic [POINTER-1:0] pointer);
        if (pointer == POINTER'(ENTRIES - 1)) begin
            return '0;
        end
        return pointer + 1'b1;
    endfunction

    assign write_next  = advance(write_pointer);
    assign write_after = advance(write_next);
    assign read_second = advance(read_pointer);
    assign done_valid  = {done_count > 7'd1, done_count != 7'd0};
    assign done_entry  = {done_slots[read_second], done_slots[read_pointer]};
    assign pop_count   = {1'b0, done_valid[0] & done_ready[0]} + {1'b0, done_valid[1] & done_ready[1]};
    assign push_count  = {1'b0, ack_last} + {1'b0, arm_empty};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            done_count    <= 7'd0;
        end else begin
            if (push_count != 2'd0) begin
                write_pointer <= (push_count == 2'd2) ? write_after : write_next;
            end
            if (pop_count != 2'd0) begin
                read_pointer <= (pop_count == 2'd2) ? advance(read_second) : read_second;
            end
            done_count <= done_count + {5'd0, push_count} - {5'd0, pop_count};
        end
    end

    always_ff @(posedge clk) begin
        if (ack_last) begin
            done_slots[write_pointer] <= ack_entry;
            if (arm_empty) begin
                done_slots[write_next] <= arm_entry;
            end
        end else if (arm_empty) begin
            done_slots[write_pointer] <= arm_entry;
        end
    end

    // ------------------------------------------------------------------------
    // Status read
    // ------------------------------------------------------------------------
    always_comb begin
        stat_armed = 1'b0;
        stat_count = 7'd0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (stat_entry == 6'(e)) begin
                stat_armed = armed[e];
                stat_count = count[e];
            end
        end
    end

endmodule
