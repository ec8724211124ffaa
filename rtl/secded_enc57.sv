// ============================================================================
// secded_enc57.sv : Hsiao (64,57) SEC-DED encoder
// ============================================================================
module secded_enc57 (
    input  logic [56:0] data,
    output logic [63:0] code
);

    // H-matrix columns: every odd-weight column of seven bits above weight one
    localparam logic [56:0][6:0] COLUMNS = {
        7'h7f, 7'h7c, 7'h7a, 7'h76, 7'h6e, 7'h5e, 7'h3e, 7'h79,
        7'h75, 7'h6d, 7'h5d, 7'h3d, 7'h73, 7'h6b, 7'h5b, 7'h3b,
        7'h67, 7'h57, 7'h37, 7'h4f, 7'h2f, 7'h1f, 7'h70, 7'h68,
        7'h58, 7'h38, 7'h64, 7'h54, 7'h34, 7'h4c, 7'h2c, 7'h1c,
        7'h62, 7'h52, 7'h32, 7'h4a, 7'h2a, 7'h1a, 7'h46, 7'h26,
        7'h16, 7'h0e, 7'h61, 7'h51, 7'h31, 7'h49, 7'h29, 7'h19,
        7'h45, 7'h25, 7'h15, 7'h0d, 7'h43, 7'h23, 7'h13, 7'h0b,
        7'h07
    };

    logic [6:0] check;

    always_comb begin
        check = 7'd0;
        for (int i = 0; i < 57; i++) begin
            if (data[i]) begin
                check = check ^ COLUMNS[i];
            end
        end
    end

    assign code = {check, data};

endmodule
