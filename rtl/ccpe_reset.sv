// ============================================================================
// ccpe_reset.sv : reset registers and pipelined reset tree
// ============================================================================
module ccpe_reset #(
    parameter int UNITS = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             bist_mode,
    output logic [UNITS-1:0] unit_rst_n,
    output logic             bist_rst_n,
    output logic             bist_enable,
    output logic             bist_enable_next
);

    localparam int HALF = UNITS / 2;

    // ------------------------------------------------------------------------
    // Port registers at the west end
    // ------------------------------------------------------------------------
    logic rst_n_first;
    logic rst_n_second;
    logic bist_first;
    logic bist_second;

    always_ff @(posedge clk) begin
        rst_n_first  <= rst_n;
        rst_n_second <= rst_n_first;
        bist_first   <= bist_mode;
        bist_second  <= bist_first;
    end

    // ------------------------------------------------------------------------
    // Tree, two levels
    // ------------------------------------------------------------------------
    // The first level has one copy for each half of the strip and the second
    // one copy per unit. Every branch has the same depth, so a low rst_n
    // sampled at edge n resets every unit at edge n + 4.
    logic [1:0] functional_branch;
    logic       bist_rst_branch;
    logic       bist_mode_branch;

    always_ff @(posedge clk) begin
        functional_branch <= {2{rst_n_second && !bist_second}};
        bist_rst_branch   <= rst_n_second;
        bist_mode_branch  <= bist_second;
    end

    for (genvar i = 0; i < UNITS; i++) begin : g_leaf
        always_ff @(posedge clk) begin
            unit_rst_n[i] <= functional_branch[(i < HALF) ? 0 : 1];
        end
    end

    always_ff @(posedge clk) begin
        bist_rst_n  <= bist_rst_branch;
        bist_enable <= bist_mode_branch;
    end

    assign bist_enable_next = bist_mode_branch;

endmodule
