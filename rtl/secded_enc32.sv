// ============================================================================
// secded_enc32.sv : Hsiao (39,32) SEC-DED encoder
// ============================================================================
module secded_enc32 (
    input  logic [31:0] data,
    output logic [38:0] code
);

    // H-matrix column of each data bit, weight three, rows balanced
    localparam logic [31:0][6:0] COLUMNS = {
        7'h70, 7'h68, 7'h58, 7'h38, 7'h64, 7'h54, 7'h34, 7'h4c,
        7'h2c, 7'h1c, 7'h52, 7'h32, 7'h4a, 7'h2a, 7'h1a, 7'h46,
        7'h26, 7'h16, 7'h0e, 7'h61, 7'h51, 7'h31, 7'h49, 7'h29,
        7'h45, 7'h25, 7'h15, 7'h0d, 7'h43, 7'h23, 7'h13, 7'h0b
    };

    logic [6:0] check;

    always_comb begin
        check = 7'd0;
        for (int i = 0; i < 32; i++) begin
            if (data[i]) begin
                check = check ^ COLUMNS[i];
            end
        end
    end

    assign code = {check, data};

endmodule
