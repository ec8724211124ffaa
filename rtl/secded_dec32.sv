// ============================================================================
// secded_dec32.sv : Hsiao (39,32) SEC-DED decoder and corrector
// ============================================================================
module secded_dec32 (
    input  logic [38:0] code,
    output logic [31:0] data,
    output logic        error,
    output logic        single,
    output logic        double
);

    // Same columns as secded_enc32
    localparam logic [31:0][6:0] COLUMNS = {
        7'h70, 7'h68, 7'h58, 7'h38, 7'h64, 7'h54, 7'h34, 7'h4c,
        7'h2c, 7'h1c, 7'h52, 7'h32, 7'h4a, 7'h2a, 7'h1a, 7'h46,
        7'h26, 7'h16, 7'h0e, 7'h61, 7'h51, 7'h31, 7'h49, 7'h29,
        7'h45, 7'h25, 7'h15, 7'h0d, 7'h43, 7'h23, 7'h13, 7'h0b
    };

    logic [6:0]  syndrome;
    logic [31:0] flip;
    logic        check_hit;

    // Syndrome
    always_comb begin
        syndrome = code[38:32];
        for (int i = 0; i < 32; i++) begin
            if (code[i]) begin
                syndrome = syndrome ^ COLUMNS[i];
            end
        end
    end

    // Data bit correction
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            flip[i] = (syndrome == COLUMNS[i]);
        end
    end

    // Error in a check bit
    always_comb begin
        check_hit = 1'b0;
        for (int r = 0; r < 7; r++) begin
            check_hit = check_hit | (syndrome == 7'(1 << r));
        end
    end

    // Odd syndromes that match no column are uncorrectable, like all even ones.
    assign data   = code[31:0] ^ flip;
    assign error  = |syndrome;
    assign single = (|flip) | check_hit;
    assign double = error & ~single;

endmodule
