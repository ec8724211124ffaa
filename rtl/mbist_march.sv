// ============================================================================
// mbist_march.sv : shared March C- controller for one macro type
// ============================================================================
module mbist_march #(
    parameter int ADDR_BITS = 11,
    parameter int LANES     = 1
) (
    input  logic                 clk,
    input  logic                 scan_en,
    input  logic                 enable,
    input  logic                 start,

    // Broadcast to the collars
    output logic                 clear,
    output logic                 ce,
    output logic [LANES-1:0]     we,
    output logic [ADDR_BITS-1:0] addr,
    output logic [LANES-1:0]     data,
    output logic                 compare,
    output logic [LANES-1:0]     expected,
    output logic                 done
);

    // Elements 0 to 5 are March C-. With two lanes, elements 6 to 8 write
    // and read through each byte enable: w(even bytes), r,w(odd bytes), r.
    localparam logic [3:0] LAST_ELEMENT = (LANES == 2) ? 4'd8 : 4'd5;

    // Three drain cycles cover the broadcast and collar registers, so the
    // last compare has reached every pass flag before done rises.
    localparam logic [1:0] DRAIN_LAST   = 2'd2;

    localparam logic [1:0] IDLE  = 2'd0;
    localparam logic [1:0] RUN   = 2'd1;
    localparam logic [1:0] DRAIN = 2'd2;
    localparam logic [1:0] DONE  = 2'd3;

    logic [1:0]           state;
    logic                 gated_clk;
    logic [3:0]           element;
    logic                 second;
    logic [ADDR_BITS-1:0] count;
    logic                 pair;
    logic                 last_address;
    logic                 reading;
    logic                 writing;
    logic                 down;
    logic                 run_ends;
    logic                 drain_ends;
    logic                 march_read_value;
    logic                 march_write_value;
    logic [LANES-1:0]     lane_we;
    logic [LANES-1:0]     lane_data;
    logic [LANES-1:0]     lane_expected;

    // Counters and broadcast data stop outside BIST
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (gated_clk)
    );

    // Element decode
    assign pair         = ((element >= 4'd1) && (element <= 4'd4)) || ((LANES == 2) && (element == 4'd7));
    assign last_address = &count;
    assign reading      = (state == RUN) && ((pair && !second) || (element == 4'd5) || (element == 4'd8));
    assign writing      = (state == RUN) && !reading;
    assign down         = (element == 4'd3) || (element == 4'd4);

    // March C- values: r0,w1 in elements 1 and 3, r1,w0 in 2 and 4
    assign march_read_value  = (element == 4'd2) || (element == 4'd4);
    assign march_write_value = (element == 4'd1) || (element == 4'd3);

    // Lane values
    if (LANES == 2) begin : g_byte_phase
        always_comb begin
            lane_we       = {2{writing}};
            lane_data     = {2{march_write_value}};
            lane_expected = {2{march_read_value}};
            case (element)
                4'd6: begin
                    lane_we   = {1'b0, writing};
                    lane_data = 2'b11;
                end
                4'd7: begin
                    lane_we       = {writing, 1'b0};
                    lane_data     = 2'b10;
                    lane_expected = 2'b01;
                end
                4'd8: begin
                    lane_expected = 2'b11;
                end
                default: ;
            endcase
        end
    end else begin : g_march_only
        assign lane_we       = writing;
        assign lane_data     = march_write_value;
        assign lane_expected = march_read_value;
    end

    // Run state
    assign run_ends   = (state == RUN) && (!pair || second) && last_address && (element == LAST_ELEMENT);
    assign drain_ends = (state == DRAIN) && (count[1:0] == DRAIN_LAST);

    always_ff @(posedge clk) begin
        if (!enable) begin
            state <= IDLE;
        end else if (start) begin
            state <= RUN;
        end else if (run_ends || drain_ends) begin
            state <= run_ends ? DRAIN : DONE;
        end
    end

    // Element, operation and address counters
    always_ff @(posedge gated_clk) begin
        if (start) begin
            element <= 4'd0;
            second  <= 1'b0;
            count   <= '0;
        end else if (state == RUN) begin
            if (pair && !second) begin
                second <= 1'b1;
            end else begin
                second <= 1'b0;
                count  <= count + 1'b1;
                if (last_address) begin
                    element <= element + 4'd1;
                end
            end
        end else if (state == DRAIN) begin
            count <= count + 1'b1;
        end
    end

    // Broadcast registers, control
    always_ff @(posedge clk) begin
        clear   <= enable & start;
        ce      <= reading | writing;
        compare <= reading;
        done    <= (state == DONE);
    end

    // Broadcast registers, address and data
    always_ff @(posedge gated_clk) begin
        we       <= lane_we;
        addr     <= down ? ~count : count;
        data     <= lane_data;
        expected <= lane_expected;
    end

endmodule
