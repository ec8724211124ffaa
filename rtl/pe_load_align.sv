// ============================================================================
// pe_load_align.sv : load byte selection and extension
// ============================================================================
module pe_load_align (
    input  logic [31:0] word,
    input  logic [1:0]  offset,
    input  logic [1:0]  size,
    input  logic        zero_extend,
    output logic [31:0] result
);

    logic [15:0] half;
    logic [7:0]  byte_value;

    assign half       = offset[1] ? word[31:16] : word[15:0];
    assign byte_value = offset[0] ? half[15:8] : half[7:0];

    always_comb begin
        case (size)
            2'b00:   result = {{24{byte_value[7] && !zero_extend}}, byte_value};
            2'b01:   result = {{16{half[15] && !zero_extend}}, half};
            default: result = word;
        endcase
    end

endmodule
