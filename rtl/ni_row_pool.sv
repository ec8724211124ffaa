// ============================================================================
// ni_row_pool.sv : packet-buffer row pools as free bitmaps
// ============================================================================
module ni_row_pool #(
    parameter int FREE_PORTS = 5
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // Receive allocation, pools 0 to 2
    input  logic                    rx_alloc_valid,
    input  logic [1:0]              rx_alloc_pool,
    output logic [6:0]              rx_alloc_row,
    output logic                    rx_alloc_ok,

    // Engine allocation, pool 3
    input  logic                    own_alloc,
    output logic [6:0]              own_row,
    output logic                    own_ok,

    // Release
    input  logic [FREE_PORTS-1:0]   free_valid,
    input  logic [7*FREE_PORTS-1:0] free_rows,

    // Receive pool state
    output logic [17:0]             free_count,
    output logic [8:0]              freed
);

    // ------------------------------------------------------------------------
    // Pool boundaries
    // ------------------------------------------------------------------------
    localparam int BASE1 = 40;
    localparam int BASE2 = 72;
    localparam int BASE3 = 104;

    function automatic logic [1:0] pool_of(input logic [6:0] row);
        if (row < 7'(BASE1)) begin
            return 2'd0;
        end
        if (row < 7'(BASE2)) begin
            return 2'd1;
        end
        if (row < 7'(BASE3)) begin
            return 2'd2;
        end
        return 2'd3;
    endfunction

    function automatic logic [5:0] lowest(input logic [39:0] bits);
        logic [5:0] index;
        index = 6'd0;
        for (int i = 39; i >= 0; i--) begin
            if (bits[i]) begin
                index = 6'(i);
            end
        end
        return index;
    endfunction

    logic [127:0] free;
    logic [127:0] free_next;
    logic [127:0] taken_mask;
    logic [127:0] given_mask;

    // ------------------------------------------------------------------------
    // Receive allocation
    // ------------------------------------------------------------------------
    logic [39:0] window;
    logic [6:0]  base;

    always_comb begin
        case (rx_alloc_pool)
            2'd0: begin
                window = free[39:0];
                base   = 7'd0;
            end
            2'd1: begin
                window = {8'd0, free[71:40]};
                base   = 7'(BASE1);
            end
            default: begin
                window = {8'd0, free[103:72]};
                base   = 7'(BASE2);
            end
        endcase
    end

    assign rx_alloc_ok  = (window != 40'd0);
    assign rx_alloc_row = base + {1'b0, lowest(window)};

    // ------------------------------------------------------------------------
    // Bitmap
    // ------------------------------------------------------------------------
    always_comb begin
        taken_mask = '0;
        given_mask = '0;
        if (rx_alloc_valid && rx_alloc_ok) begin
            taken_mask[rx_alloc_row] = 1'b1;
        end
        if (own_alloc && own_ok) begin
            taken_mask[own_row] = 1'b1;
        end
        for (int p = 0; p < FREE_PORTS; p++) begin
            if (free_valid[p]) begin
                given_mask[free_rows[7*p +: 7]] = 1'b1;
            end
        end
    end

    assign free_next = (free & ~taken_mask) | given_mask;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free <= '1;
        end else begin
            free <= free_next;
        end
    end

    // The engine's next row is found a cycle ahead, from the bitmap as it
    // will be, so back-to-back allocations never return the same row.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            own_row <= 7'(BASE3);
            own_ok  <= 1'b1;
        end else begin
            own_row <= 7'(BASE3) + {1'b0, lowest({16'd0, free_next[127:104]})};
            own_ok  <= (free_next[127:104] != 24'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Receive pool counts
    // ------------------------------------------------------------------------
    // A release of a row that is already free is not counted. Releases are
    // counted a cycle late, in the free counts and in the credit return
    // alike, to keep the release decode out of the credit adders.
    logic [8:0] taken;
    logic [8:0] released;

    always_comb begin
        released = '0;
        taken    = '0;
        for (int p = 0; p < FREE_PORTS; p++) begin
            if (free_valid[p] && !free[free_rows[7*p +: 7]]) begin
                case (pool_of(free_rows[7*p +: 7]))
                    2'd0:    released[2:0] = released[2:0] + 3'd1;
                    2'd1:    released[5:3] = released[5:3] + 3'd1;
                    2'd2:    released[8:6] = released[8:6] + 3'd1;
                    default: ;
                endcase
            end
        end
        if (rx_alloc_valid && rx_alloc_ok) begin
            case (rx_alloc_pool)
                2'd0:    taken[2:0] = 3'd1;
                2'd1:    taken[5:3] = 3'd1;
                2'd2:    taken[8:6] = 3'd1;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            freed <= '0;
        end else begin
            freed <= released;
        end
    end

    for (genvar p = 0; p < 3; p++) begin : g_count
        localparam logic [5:0] SIZE = (p == 0) ? 6'd40 : 6'd32;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                free_count[6*p +: 6] <= SIZE;
            end else begin
                free_count[6*p +: 6] <= free_count[6*p +: 6] + {3'd0, freed[3*p +: 3]} - {3'd0, taken[3*p +: 3]};
            end
        end
    end

endmodule
