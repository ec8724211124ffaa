// ============================================================================
// fakeram7_2048x39.sv : simulation model of the 2048x39 single-port SRAM
// ============================================================================
module fakeram7_2048x39 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [10:0] addr_in,
    input  logic [38:0] wd_in,
    output logic [38:0] rd_out
);

    logic [38:0] stuck;
    logic [38:0] memory [2048];

    // A write cycle also reads, and returns the word before the write.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= stuck | memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

    // test fault
    macro_fault #(.WIDTH(39)) u_fault (
        .stuck (stuck)
    );

endmodule
