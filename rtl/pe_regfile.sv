// ============================================================================
// pe_regfile.sv : 32 x 32 register file in gated flip-flops
// ============================================================================
module pe_regfile (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [4:0]  write_index,
    input  logic [31:0] write_data,
    input  logic [4:0]  read_index_a,
    output logic [31:0] read_data_a,
    input  logic [4:0]  read_index_b,
    output logic [31:0] read_data_b
);

    logic [31:0] rows [32];

    assign rows[0] = '0;

    // one gated clock per row
    for (genvar i = 1; i < 32; i++) begin : g_row
        logic        row_clock;
        logic [31:0] value;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write_enable && write_index == 5'(i)),
            .test_enable (scan_en),
            .gclk        (row_clock)
        );

        always_ff @(posedge row_clock) begin
            value <= write_data;
        end

        assign rows[i] = value;
    end

    assign read_data_a = rows[read_index_a];
    assign read_data_b = rows[read_index_b];

endmodule
