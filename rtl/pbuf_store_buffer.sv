// ============================================================================
// pbuf_store_buffer.sv : four-entry store buffer with byte forwarding
// ============================================================================
module pbuf_store_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        push,
    input  logic [10:0] push_address,
    input  logic [31:0] push_data,
    input  logic [3:0]  push_mask,
    output logic        full,

    output logic        head_valid,
    output logic [2:0]  head_macro,
    output logic [6:0]  head_row,
    output logic [63:0] head_wdata,
    output logic [7:0]  head_wbyte,
    input  logic        drain,

    input  logic [10:0] lookup_address,
    output logic [3:0]  forward_mask,
    output logic [31:0] forward_data,

    input  logic [6:0]  row_a,
    input  logic [6:0]  row_b,
    output logic        busy_a,
    output logic        busy_b
);

    // Addresses are byte address bits 12:2 of the packet buffer, so bits 10:4
    // are the row, 3:2 the flit, 1 the macro of the pair and 0 the word.

    localparam int ENTRIES = 4;

    logic [ENTRIES-1:0] valid;
    logic [10:0]        address [ENTRIES];
    logic [2:0]         macro   [ENTRIES];
    logic [31:0]        data    [ENTRIES];
    logic [3:0]         mask    [ENTRIES];

    // ------------------------------------------------------------------------
    // Push and shift
    // ------------------------------------------------------------------------
    logic [1:0] push_pair;
    logic [2:0] push_macro;

    assign push_pair  = push_address[3:2] + push_address[5:4];
    assign push_macro = {push_pair, push_address[1]};

    // Entry 0 is the oldest. A drain shifts every entry down by one, and a push
    // lands in the first free entry after that shift.
    logic [ENTRIES-1:0] next_valid;
    logic [ENTRIES-1:0] shifted_valid;
    logic [ENTRIES-1:0] push_here;
    logic [ENTRIES-1:0] entry_load;

    assign next_valid    = {1'b0, valid[ENTRIES-1:1]};
    assign shifted_valid = drain ? next_valid : valid;
    assign push_here     = {ENTRIES{push}} & ~shifted_valid & {shifted_valid[ENTRIES-2:0], 1'b1};
    assign entry_load    = push_here | ({ENTRIES{drain}} & next_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= shifted_valid | push_here;
        end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic        entry_clock;
        logic [10:0] entry_address;
        logic [2:0]  entry_macro;
        logic [31:0] entry_data;
        logic [3:0]  entry_mask;
        logic [10:0] next_address;
        logic [2:0]  next_macro;
        logic [31:0] next_data;
        logic [3:0]  next_mask;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_load[i]),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        if (i + 1 < ENTRIES) begin : g_shift
            assign next_address = push_here[i] ? push_address : address[i+1];
            assign next_macro   = push_here[i] ? push_macro   : macro[i+1];
            assign next_data    = push_here[i] ? push_data    : data[i+1];
            assign next_mask    = push_here[i] ? push_mask    : mask[i+1];
        end else begin : g_last
            assign next_address = push_address;
            assign next_macro   = push_macro;
            assign next_data    = push_data;
            assign next_mask    = push_mask;
        end

        always_ff @(posedge entry_clock) begin
            entry_address <= next_address;
            entry_macro   <= next_macro;
            entry_data    <= next_data;
            entry_mask    <= next_mask;
        end

        assign address[i] = entry_address;
        assign macro[i]   = entry_macro;
        assign data[i]    = entry_data;
        assign mask[i]    = entry_mask;
    end

    assign full = valid[ENTRIES-1];

    // ------------------------------------------------------------------------
    // Head toward the write arbiter
    // ------------------------------------------------------------------------
    assign head_valid = valid[0];
    assign head_macro = macro[0];
    assign head_row   = address[0][10:4];
    assign head_wdata = {data[0], data[0]};
    assign head_wbyte = address[0][0] ? {mask[0], 4'b0} : {4'b0, mask[0]};

    // ------------------------------------------------------------------------
    // Entry written at the last edge
    // ------------------------------------------------------------------------
    // A load that read the macro at the same edge got the old word, so the
    // drained entry is kept one more cycle for forwarding.
    logic        drained_valid;
    logic [10:0] drained_address;
    logic [31:0] drained_data;
    logic [3:0]  drained_mask;
    logic        drained_clock;

    clock_gate u_drained_gate (
        .clk         (clk),
        .enable      (drain),
        .test_enable (scan_en),
        .gclk        (drained_clock)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drained_valid <= 1'b0;
        end else begin
            drained_valid <= drain;
        end
    end

    always_ff @(posedge drained_clock) begin
        drained_address <= address[0];
        drained_data    <= data[0];
        drained_mask    <= mask[0];
    end

    // ------------------------------------------------------------------------
    // Byte forwarding, youngest last
    // ------------------------------------------------------------------------
    always_comb begin
        forward_mask = '0;
        forward_data = '0;
        for (int b = 0; b < 4; b++) begin
            if (drained_valid && drained_address == lookup_address && drained_mask[b]) begin
                forward_mask[b]       = 1'b1;
                forward_data[8*b +: 8] = drained_data[8*b +: 8];
            end
            for (int i = 0; i < ENTRIES; i++) begin
                if (valid[i] && address[i] == lookup_address && mask[i][b]) begin
                    forward_mask[b]       = 1'b1;
                    forward_data[8*b +: 8] = data[i][8*b +: 8];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row checks
    // ------------------------------------------------------------------------
    always_comb begin
        busy_a = 1'b0;
        busy_b = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            busy_a = busy_a || (valid[i] && address[i][10:4] == row_a);
            busy_b = busy_b || (valid[i] && address[i][10:4] == row_b);
        end
    end

endmodule
